// Slot phases and tap selects from the NCO position and registered multiples of R27.

module asrc_lane_phase #(
  parameter int SLOTS = 20
) (
  input  logic               core_clk,
  input  logic               scan_en,
  input  logic [55:0]        slot_ratio,        // two copies of R >> 4, a cycle ahead of R27
  input  logic [26:0]        position_fraction, // A fraction, one beat at a time
  input  logic               beat,
  input  logic [2:1]         stage_valid,
  output logic [SLOTS*5-1:0] slot_phase,
  output logic [SLOTS*3-1:0] slot_select        // one-hot: d = -1, 0, +1
);

  logic [26:0]        multiple_fraction [SLOTS];
  logic [SLOTS-1:0]   multiple_exact;
  logic [SLOTS*5-1:0] phase_next;
  logic [SLOTS*2-1:0] select_next;
  logic [SLOTS*5-1:0] phase_first;
  logic [SLOTS*2-1:0] select_first;
  logic [SLOTS*5-1:0] phase_second;
  logic [SLOTS*2-1:0] select_second;
  logic [SLOTS*3-1:0] select_third;
  logic               first_clock;
  logic               second_clock;
  logic               third_clock;

  // MULTIPLES OF R27
  // The multiples are registered with S, so they hold j x R27 of the same
  // cycle. Over the clamp range of R the whole part of j x R27 is j - 1 or j,
  // so its lowest bit tells the two apart.
  assign multiple_fraction[0] = '0;
  assign multiple_exact[0] = 1'b1;

  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_multiple
    logic [31:0] product;

    assign product = {4'd0, slot_ratio[28*(slot % 2) +: 28]} * 32'(slot);

    always_ff @(posedge core_clk) begin
      multiple_fraction[slot] <= product[26:0];
      multiple_exact[slot] <= (product[27] == 1'(slot));
    end
  end

  // SLOT POSITIONS
  // The select is d + 1, where d = -1, 0 or +1 is the carry out of the fraction
  // sum less one when the multiple falls short of j.
  assign phase_next[4:0] = position_fraction[26:22];
  assign select_next[1:0] = 2'd1;

  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_position
    logic [27:0] fraction_sum;
    logic        carry;

    assign fraction_sum = {1'b0, position_fraction} + {1'b0, multiple_fraction[slot]};
    assign carry = fraction_sum[27];
    assign phase_next[5*slot +: 5] = fraction_sum[26:22];
    assign select_next[2*slot +: 2] = {carry && multiple_exact[slot], carry ^ multiple_exact[slot]};
  end

  // PHASE PIPELINE
  asrc_clock_gate u_first_gate (
    .clock       (core_clk),
    .enable      (beat),
    .scan_en     (scan_en),
    .gated_clock (first_clock)
  );

  asrc_clock_gate u_second_gate (
    .clock       (core_clk),
    .enable      (stage_valid[1]),
    .scan_en     (scan_en),
    .gated_clock (second_clock)
  );

  asrc_clock_gate u_third_gate (
    .clock       (core_clk),
    .enable      (stage_valid[2]),
    .scan_en     (scan_en),
    .gated_clock (third_clock)
  );

  always_ff @(posedge first_clock) begin
    phase_first <= phase_next;
    select_first <= select_next;
  end

  always_ff @(posedge second_clock) begin
    phase_second <= phase_first;
    select_second <= select_first;
  end

  // The last stage holds the select one-hot, for the tap multiplexers.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_one_hot
    assign select_third[3*slot] = (select_second[2*slot +: 2] == 2'd0);
    assign select_third[3*slot + 1] = (select_second[2*slot +: 2] == 2'd1);
    assign select_third[3*slot + 2] = select_second[2*slot + 1];
  end

  always_ff @(posedge third_clock) begin
    slot_phase <= phase_second;
    slot_select <= select_third;
  end

endmodule
