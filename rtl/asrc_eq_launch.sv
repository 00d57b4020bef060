// Equalizer launch register in the east column, with its own reset synchronizer beside it.

module asrc_eq_launch (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [119:0] eq_data_in,
  input  logic         eq_valid_in,
  output logic [119:0] eq_data_out,
  output logic         eq_valid_out
);

  // RESET

  logic reset_n;

  asrc_reset_sync u_reset_sync (
    .clock        (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (reset_n)
  );

  // LAUNCH

  // The data is cleared with the valid, so the port is zero from the first
  // edge of a reset, before the lane's own reset reaches its output.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      eq_valid_out <= 1'b0;
      eq_data_out <= 120'd0;
    end else begin
      eq_valid_out <= eq_valid_in;
      eq_data_out <= eq_data_in;
    end
  end

endmodule
