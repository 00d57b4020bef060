`timescale 1ns / 1fs

// One output slot alone. Every tap is driven with every six-bit sample under
// each tap select, and the tap register's Booth digits are compared with the
// radix-4 table: the digit of bits (b[2k+1], b[2k], b[2k-1]) is
// -2 b[2k+1] + b[2k] + b[2k-1], held as negate, two and one, with negate set
// only for a digit below zero. The digits must also give the sample back.
// The slot's result is compared with the rounded, saturated sum of the
// coefficients times the selected samples, three edges after its inputs.

module asrc_lane_slot_tb;

  localparam real CORE_PERIOD = 0.74074;
  localparam int TAPS = 6;
  localparam int RANDOM_VECTORS = 4000;
  localparam int LATENCY = 3;

  // CLOCK
  logic core_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  // DEVICE
  logic [4:0]            phase = '0;
  logic [2:0]            select = 3'b010;
  logic [(TAPS+2)*6-1:0] samples = '0;
  logic [5:0]            result;

  asrc_lane_slot #(
    .TAPS (TAPS)
  ) dut (
    .core_clk    (core_clk),
    .scan_en     (1'b0),
    .stage_valid (3'b111),
    .phase       (phase),
    .select      (select),
    .samples     (samples),
    .result      (result)
  );

  // REFERENCE
  function automatic int selected(logic [(TAPS+2)*6-1:0] values, logic [2:0] one_hot, int index);
    int offset;
    offset = one_hot[0] ? 0 : (one_hot[1] ? 1 : 2);
    return $signed(values[6*(index + offset) +: 6]);
  endfunction

  // The Booth digit k of a six-bit two's complement sample, from -2 to 2.
  function automatic int booth_digit(int sample, int k);
    logic [6:0] bits;
    bits = {6'(sample), 1'b0};
    return -2 * int'(bits[2*k + 2]) + int'(bits[2*k + 1]) + int'(bits[2*k]);
  endfunction

  function automatic int expected_result(logic [(TAPS+2)*6-1:0] values, logic [2:0] one_hot, logic [8*TAPS-1:0] coeff);
    int total;
    int rounded;
    total = 32;
    for (int index = 0; index < TAPS; index++) begin
      total += $signed(coeff[8*index +: 8]) * selected(values, one_hot, index);
    end
    rounded = total >>> 6;
    if (rounded > 31) begin
      return 31;
    end
    if (rounded < -32) begin
      return -32;
    end
    return rounded;
  endfunction

  // CHECKS
  int errors = 0;
  int booth_errors = 0;
  int result_errors = 0;
  int booth_checks = 0;
  int result_checks = 0;
  int expected_queue [$];
  logic [(TAPS+2)*6-1:0] applied_samples;
  logic [2:0] applied_select;
  logic [4:0] applied_phase;
  bit applied_valid = 1'b0;

  // The tap register takes the inputs in front of each edge.
  always @(posedge core_clk) begin
    if (applied_valid) begin
      #(CORE_PERIOD / 8.0);
      for (int index = 0; index < TAPS; index++) begin
        int sample;
        int rebuilt;
        sample = selected(applied_samples, applied_select, index);
        rebuilt = 0;
        for (int k = 0; k < 3; k++) begin
          int digit;
          logic [2:0] held;
          logic [2:0] want;
          digit = booth_digit(sample, k);
          held = dut.booth[9*index + 3*k +: 3];
          want = {digit < 0, digit == 2 || digit == -2, digit == 1 || digit == -1};
          rebuilt += digit * (4 ** k);
          booth_checks++;
          if (held !== want) begin
            errors++;
            booth_errors++;
            if (errors <= 10) begin
              $display("booth tap %0d digit %0d: sample %0d, negate/two/one %b, expected %b (digit %0d)",
                index, k, sample, held, want, digit);
            end
          end
        end
        if (rebuilt != sample) begin
          errors++;
          booth_errors++;
          $display("digits of sample %0d give %0d", sample, rebuilt);
        end
      end
    end
  end

  task automatic apply(logic [(TAPS+2)*6-1:0] values, logic [2:0] one_hot, logic [4:0] value_phase);
    samples = values;
    select = one_hot;
    phase = value_phase;
    #(CORE_PERIOD / 16.0);
    expected_queue.push_back(expected_result(values, one_hot, dut.coefficient_next));
    applied_samples = values;
    applied_select = one_hot;
    applied_phase = value_phase;
    applied_valid = 1'b1;
    @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    if (expected_queue.size() > LATENCY - 1) begin
      int want;
      want = expected_queue.pop_front();
      result_checks++;
      if ($signed(result) != want) begin
        errors++;
        result_errors++;
        if (errors <= 10) begin
          $display("result %0d, expected %0d", $signed(result), want);
        end
      end
    end
  endtask

  initial begin
    logic [(TAPS+2)*6-1:0] values;
    logic [2:0] one_hot;
    @(negedge core_clk);
    // Every value at every tap, under every select and phase.
    for (int value = 0; value < 64; value++) begin
      for (int which = 0; which < 3; which++) begin
        for (int step = 0; step < 32; step += 7) begin
          for (int position = 0; position < TAPS + 2; position++) begin
            values[6*position +: 6] = 6'(value + 11 * position);
          end
          apply(values, 3'b001 << which, 5'(step + value));
        end
      end
    end
    // Random samples, with runs of the extremes that drive the sum to saturation.
    for (int vector = 0; vector < RANDOM_VECTORS; vector++) begin
      for (int position = 0; position < TAPS + 2; position++) begin
        case ($urandom_range(3))
          0: values[6*position +: 6] = 6'h1F;
          1: values[6*position +: 6] = 6'h20;
          default: values[6*position +: 6] = 6'($urandom);
        endcase
      end
      one_hot = 3'b001 << $urandom_range(2);
      apply(values, one_hot, 5'($urandom));
    end
    // Drain the pipeline.
    for (int edge_count = 0; edge_count < LATENCY; edge_count++) begin
      apply(values, one_hot, phase);
    end
    $display("%0d Booth digits and %0d results compared; %0d digits and %0d results differ", booth_checks, result_checks,
      booth_errors, result_errors);
    if (errors == 0 && booth_checks > 0 && result_checks > 0) begin
      $display("SLOT BOOTH PASS");
    end else begin
      $error("%0d differences from the reference", errors);
    end
    $finish;
  end

endmodule
