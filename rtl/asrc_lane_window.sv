// Window of three buffer rows and the two-step aligner that brings a beat's samples to its base.

module asrc_lane_window #(
  parameter int TAPS = 6
) (
  input  logic                   core_clk,
  input  logic                   scan_en,
  input  logic [191:0]           read_data,
  input  logic                   prime,
  input  logic                   advance,
  input  logic [4:0]             position_whole, // int(A), one beat at a time
  input  logic [2:1]             stage_valid,
  output logic [(TAPS+21)*6-1:0] aligned
);

  localparam int FIRST_TAP = -((TAPS - 1) / 2);
  localparam int ALIGNED = TAPS + 21;            // samples from int(A) + FIRST_TAP - 1 on
  localparam int COARSE = ALIGNED + 7;
  localparam int COARSE_BASE = 32 + FIRST_TAP - 1;

  logic [191:0]        previous_row;
  logic [191:0]        current_row;
  logic [191:0]        next_row;
  logic                window_load;
  logic                previous_clock;
  logic                current_clock;
  logic                next_clock;
  logic [5:0]          window_sample [96];
  logic [4:0]          shift_first;
  logic [5:0]          coarse_next [COARSE];
  logic [5:0]          coarse [COARSE];
  logic [2:0]          fine;
  logic [ALIGNED*6-1:0] aligned_next;
  logic                coarse_clock;
  logic                aligned_clock;

  // WINDOW ROWS
  // The rows hold rn - 1, rn and rn + 1 of the beat one stage behind the NCO.
  // PRIME shifts every cycle and clears the previous row, so a run starts with
  // zeros before its first row.
  assign window_load = prime || advance;

  asrc_clock_gate u_previous_gate (
    .clock       (core_clk),
    .enable      (window_load),
    .scan_en     (scan_en),
    .gated_clock (previous_clock)
  );

  asrc_clock_gate u_current_gate (
    .clock       (core_clk),
    .enable      (window_load),
    .scan_en     (scan_en),
    .gated_clock (current_clock)
  );

  asrc_clock_gate u_next_gate (
    .clock       (core_clk),
    .enable      (window_load),
    .scan_en     (scan_en),
    .gated_clock (next_clock)
  );

  always_ff @(posedge previous_clock) begin
    if (prime) begin
      previous_row <= '0;
    end else begin
      previous_row <= current_row;
    end
  end

  always_ff @(posedge current_clock) begin
    current_row <= next_row;
  end

  always_ff @(posedge next_clock) begin
    next_row <= read_data;
  end

  for (genvar index = 0; index < 32; index++) begin : g_window
    assign window_sample[index] = previous_row[6*index +: 6];
    assign window_sample[index + 32] = current_row[6*index +: 6];
    assign window_sample[index + 64] = next_row[6*index +: 6];
  end

  // COARSE SHIFT
  always_ff @(posedge core_clk) begin
    shift_first <= position_whole;
  end

  for (genvar index = 0; index < COARSE; index++) begin : g_coarse
    always_comb begin
      case (shift_first[4:3])
        2'd0: coarse_next[index] = window_sample[COARSE_BASE + index];
        2'd1: coarse_next[index] = window_sample[COARSE_BASE + index + 8];
        2'd2: coarse_next[index] = window_sample[COARSE_BASE + index + 16];
        default: coarse_next[index] = window_sample[COARSE_BASE + index + 24];
      endcase
    end
  end

  asrc_clock_gate u_coarse_gate (
    .clock       (core_clk),
    .enable      (stage_valid[1]),
    .scan_en     (scan_en),
    .gated_clock (coarse_clock)
  );

  always_ff @(posedge coarse_clock) begin
    coarse <= coarse_next;
    fine <= shift_first[2:0];
  end

  // FINE SHIFT
  for (genvar index = 0; index < ALIGNED; index++) begin : g_fine
    always_comb begin
      case (fine)
        3'd0: aligned_next[6*index +: 6] = coarse[index];
        3'd1: aligned_next[6*index +: 6] = coarse[index + 1];
        3'd2: aligned_next[6*index +: 6] = coarse[index + 2];
        3'd3: aligned_next[6*index +: 6] = coarse[index + 3];
        3'd4: aligned_next[6*index +: 6] = coarse[index + 4];
        3'd5: aligned_next[6*index +: 6] = coarse[index + 5];
        3'd6: aligned_next[6*index +: 6] = coarse[index + 6];
        default: aligned_next[6*index +: 6] = coarse[index + 7];
      endcase
    end
  end

  asrc_clock_gate u_aligned_gate (
    .clock       (core_clk),
    .enable      (stage_valid[2]),
    .scan_en     (scan_en),
    .gated_clock (aligned_clock)
  );

  always_ff @(posedge aligned_clock) begin
    aligned <= aligned_next;
  end

endmodule
