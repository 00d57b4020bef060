// Common-mode tracker in the middle channel, averaging the lanes' integral terms into cm_corr.

module asrc_cm_tracker (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  // Settings from the bank (axi_clk)
  input  logic             setting_cm_enable,
  input  logic [3:0]       setting_cm_shift,

  // Lanes, through the channel registers
  input  logic [7:0][27:0] integral,
  input  logic [7:0]       eligible,
  output logic [27:0]      cm_corr
);

  // RESET

  logic reset_n;

  asrc_reset_sync u_reset_sync (
    .clock        (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (reset_n)
  );

  // SETTINGS

  logic       cm_enable;
  logic [3:0] cm_shift;

  always_ff @(posedge core_clk) begin
    cm_enable <= setting_cm_enable;
    cm_shift <= setting_cm_shift;
  end

  // DECIMATION COUNTER

  logic [5:0] count;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      count <= 6'd0;
    end else begin
      count <= count + 6'd1;
    end
  end

  // SAMPLE

  logic             sample_clk;
  logic [7:0][27:0] sample_integral;
  logic [7:0]       sample_eligible;

  asrc_clock_gate u_sample_gate (
    .clock       (core_clk),
    .enable      (count == 6'd0),
    .scan_en     (scan_en),
    .gated_clock (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int n = 0; n < 8; n++) begin
      sample_integral[n] <= eligible[n] ? integral[n] : 28'd0;
    end
    sample_eligible <= eligible;
  end

  // PAIR SUMS AND RECIPROCAL

  // RECIP[0] is zero, so with no eligible lane the update adds nothing and
  // cm_corr holds.
  logic             pair_clk;
  logic [3:0][28:0] pair_next;
  logic [3:0]       eligible_count;
  logic [15:0]      reciprocal_next;
  logic [3:0][28:0] pair;
  logic [15:0]      reciprocal;

  always_comb begin
    eligible_count = 4'd0;
    for (int k = 0; k < 4; k++) begin
      pair_next[k] = 29'(signed'(sample_integral[2*k])) + 29'(signed'(sample_integral[2*k+1]));
    end
    for (int n = 0; n < 8; n++) begin
      eligible_count = eligible_count + 4'(sample_eligible[n]);
    end
  end

  always_comb begin
    case (eligible_count)
      4'd1: reciprocal_next = 16'd32768;
      4'd2: reciprocal_next = 16'd16384;
      4'd3: reciprocal_next = 16'd10923;
      4'd4: reciprocal_next = 16'd8192;
      4'd5: reciprocal_next = 16'd6554;
      4'd6: reciprocal_next = 16'd5461;
      4'd7: reciprocal_next = 16'd4681;
      4'd8: reciprocal_next = 16'd4096;
      default: reciprocal_next = 16'd0;
    endcase
  end

  asrc_clock_gate u_pair_gate (
    .clock       (core_clk),
    .enable      (count == 6'd1),
    .scan_en     (scan_en),
    .gated_clock (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= pair_next;
    reciprocal <= reciprocal_next;
  end

  // TOTAL

  logic signed [30:0] total;

  always_comb begin
    total = 31'sd0;
    for (int k = 0; k < 4; k++) begin
      total = total + 31'(signed'(pair[k]));
    end
  end

  // MULTIPLY

  // Shift and add, one bit of the reciprocal per cycle over counts 3 to 18,
  // with the low product bits shifting in where the reciprocal shifts out.
  // Count 2 loads the sum and the reciprocal. The decimation leaves time for
  // this, and it keeps a full 31 x 16 multiply out of any single cycle.
  logic               multiply_clk;
  logic               multiply_load;
  logic               multiply_step;
  logic signed [30:0] multiplicand;
  logic signed [32:0] accumulator;
  logic [15:0]        multiplier;
  logic signed [32:0] partial_sum;
  logic signed [48:0] product;

  assign multiply_load = count == 6'd2;
  assign multiply_step = (count >= 6'd3) & (count <= 6'd18);
  assign partial_sum = accumulator + (multiplier[0] ? 33'(multiplicand) : 33'sd0);
  assign product = {accumulator, multiplier};

  asrc_clock_gate u_multiply_gate (
    .clock       (core_clk),
    .enable      (multiply_load | multiply_step),
    .scan_en     (scan_en),
    .gated_clock (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (multiply_load) begin
      multiplicand <= total;
      accumulator <= 33'sd0;
      multiplier <= reciprocal;
    end else begin
      accumulator <= partial_sum >>> 1;
      multiplier <= {partial_sum[0], multiplier[15:1]};
    end
  end

  // SCALE

  // The shift has a stage of its own, so the update below is a single add
  // and saturation.
  logic               scale_clk;
  logic signed [48:0] shifted;
  logic signed [24:0] scaled;

  assign shifted = product >>> (5'd15 + 5'(cm_shift));

  asrc_clock_gate u_scale_gate (
    .clock       (core_clk),
    .enable      (count == 6'd19),
    .scan_en     (scan_en),
    .gated_clock (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scaled <= 25'(shifted);
  end

  // CORRECTION

  logic               correction_clk;
  logic signed [28:0] corrected;
  logic [27:0]        saturated;

  assign corrected = 29'(signed'(cm_corr)) + 29'(scaled);

  always_comb begin
    if (corrected > 29'sd134217727) begin
      saturated = 28'h7FF_FFFF;
    end else if (corrected < -29'sd134217728) begin
      saturated = 28'h800_0000;
    end else begin
      saturated = corrected[27:0];
    end
  end

  asrc_clock_gate u_correction_gate (
    .clock       (core_clk),
    .enable      ((count == 6'd20) | ~cm_enable | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    if (!reset_n || !cm_enable) begin
      cm_corr <= 28'd0;
    end else begin
      cm_corr <= saturated;
    end
  end

endmodule
