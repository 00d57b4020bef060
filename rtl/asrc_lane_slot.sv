// One output slot: tap select, coefficient lookup, products and the rounded, saturated sum.

module asrc_lane_slot #(
  parameter int TAPS = 6
) (
  input  logic                  core_clk,
  input  logic                  scan_en,
  input  logic [5:3]            stage_valid,
  input  logic [4:0]            phase,
  input  logic [2:0]            select,      // one-hot: d = -1, 0, +1
  input  logic [(TAPS+2)*6-1:0] samples,
  output logic [5:0]            result
);

  localparam int PRODUCT_BITS = 14;
  localparam int TOTAL_BITS = PRODUCT_BITS + 4;  // up to eight products and the rounding constant

  logic [8*TAPS-1:0]              coefficient_next;
  logic [8*TAPS-1:0]              coefficient;
  logic [9*TAPS-1:0]              booth_next;
  logic [9*TAPS-1:0]              booth;
  logic signed [PRODUCT_BITS-1:0] product [TAPS];
  logic signed [TOTAL_BITS-1:0]   total;
  logic [TOTAL_BITS-7:0]          rounded_next;
  logic signed [TOTAL_BITS-7:0]   rounded;
  logic                           sum_clock;
  logic                           tap_clock;
  logic                           product_clock;

  // TAP SELECT AND COEFFICIENTS
  asrc_coeff_rom #(
    .TAPS (TAPS)
  ) u_rom (
    .phase (phase),
    .coeff (coefficient_next)
  );

  // Each tap is recoded into three radix-4 Booth digits (negate, two, one)
  // before its register, so a product adds only three partial products.
  for (genvar index = 0; index < TAPS; index++) begin : g_select
    logic [5:0] sample;
    logic [6:0] digit_bits;

    assign sample = ({6{select[0]}} & samples[6*index +: 6]) | ({6{select[1]}} & samples[6*(index + 1) +: 6]) | ({6{select[2]}} & samples[6*(index + 2) +: 6]);

    assign digit_bits = {sample, 1'b0};

    for (genvar digit = 0; digit < 3; digit++) begin : g_digit
      logic [2:0] code;

      assign code = digit_bits[2*digit +: 3];
      assign booth_next[9*index + 3*digit + 2] = code[2] && !(code[1] && code[0]);
      assign booth_next[9*index + 3*digit + 1] = (code == 3'b011) || (code == 3'b100);
      assign booth_next[9*index + 3*digit] = code[1] ^ code[0];
    end
  end

  asrc_clock_gate u_tap_gate (
    .clock       (core_clk),
    .enable      (stage_valid[3]),
    .scan_en     (scan_en),
    .gated_clock (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    booth <= booth_next;
    coefficient <= coefficient_next;
  end

  // PRODUCTS
  asrc_clock_gate u_product_gate (
    .clock       (core_clk),
    .enable      (stage_valid[4]),
    .scan_en     (scan_en),
    .gated_clock (product_clock)
  );

  for (genvar index = 0; index < TAPS; index++) begin : g_product
    logic [7:0]              weight;
    logic [PRODUCT_BITS-1:0] partial [3];
    logic [2:0]              negate;
    logic [PRODUCT_BITS-1:0] product_next;

    assign weight = coefficient[8*index +: 8];

    for (genvar digit = 0; digit < 3; digit++) begin : g_digit
      logic [9:0] magnitude;
      logic [9:0] signed_magnitude;

      assign negate[digit] = booth[9*index + 3*digit + 2];

      always_comb begin
        if (booth[9*index + 3*digit + 1]) begin
          magnitude = {weight[7], weight, 1'b0};
        end else if (booth[9*index + 3*digit]) begin
          magnitude = {{2{weight[7]}}, weight};
        end else begin
          magnitude = '0;
        end
      end

      assign signed_magnitude = magnitude ^ {10{negate[digit]}};
      assign partial[digit] = PRODUCT_BITS'({{(PRODUCT_BITS-10){signed_magnitude[9]}}, signed_magnitude} << (2 * digit));
    end

    // The first product also carries the rounding constant of the sum (32),
    // which costs nothing beside the Booth corrections.
    assign product_next = partial[0] + partial[1] + partial[2] + PRODUCT_BITS'({negate[2], 1'b0, negate[1], 1'b0, negate[0]}) + PRODUCT_BITS'((index == 0) ? 32 : 0);

    always_ff @(posedge product_clock) begin
      product[index] <= product_next;
    end
  end

  // ROUNDED SUM
  always_comb begin
    total = '0;
    for (int index = 0; index < TAPS; index++) begin
      total = total + TOTAL_BITS'(product[index]);
    end
  end

  assign rounded_next = total[TOTAL_BITS-1:6];

  asrc_clock_gate u_sum_gate (
    .clock       (core_clk),
    .enable      (stage_valid[5]),
    .scan_en     (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    rounded <= rounded_next;
  end

  // SATURATION
  always_comb begin
    if (rounded > 12'sd31) begin
      result = 6'h1F;
    end else if (rounded < -12'sd32) begin
      result = 6'h20;
    end else begin
      result = rounded[5:0];
    end
  end

endmodule
