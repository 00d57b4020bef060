// Test control in the south band, distributing scan_en and test_mode and mapping the scan chains.

module asrc_test_control (
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic [33:0]     scan_in,
  output logic [33:0]     scan_out,
  output logic            scan_enable,
  output logic            test_enable,
  output logic [7:0][3:0] lane_scan_in,
  input  logic [7:0][3:0] lane_scan_out
);

  // DISTRIBUTION
  assign scan_enable = scan_en;
  assign test_enable = test_mode;

  // LANE CHAINS
  // Lane N takes top chains 4N to 4N + 3 in its own chain order.
  for (genvar n = 0; n < 8; n++) begin : g_lane
    assign lane_scan_in[n] = scan_in[4*n +: 4];
    assign scan_out[4*n +: 4] = lane_scan_out[n];
  end

  // TOP CHAINS
  // Chain 32 (core domain) and chain 33 (AXI domain) are stitched in layout.
  assign scan_out[33:32] = 2'b00;

endmodule
