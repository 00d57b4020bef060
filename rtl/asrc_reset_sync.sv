// Reset synchronizer with asynchronous assertion and synchronous release.

module asrc_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic sync_first;
  logic sync_second;

  // RELEASE STAGES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Scan shifts through the domain's flops, so test mode holds the output released.
  assign reset_n_sync = sync_second | test_mode;

endmodule
