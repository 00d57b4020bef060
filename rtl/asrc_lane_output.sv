// Output register of the 20 slots and their valid, with the data held at zero while not valid.

module asrc_lane_output (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [119:0] slot_result,
  output logic [119:0] eq_data,
  output logic         eq_valid
);

  logic data_load;
  logic data_clock;

  // DATA
  assign data_load = !reset_n || valid || eq_valid;

  asrc_clock_gate u_data_gate (
    .clock       (core_clk),
    .enable      (data_load),
    .scan_en     (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!reset_n || !valid) begin
      eq_data <= '0;
    end else begin
      eq_data <= slot_result;
    end
  end

  // VALID
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= valid;
    end
  end

endmodule
