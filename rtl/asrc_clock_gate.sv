// Clock gate on the kit's integrated clock gating cell.

module asrc_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clock)
  );

endmodule
