`timescale 1ns / 1fs

// The lane's loop alone, from its depth and NCO inputs to R and S. After every
// edge R must be the clamped sum of R_nom, the proportional term of the error
// three edges back, and I and cm_corr one edge back, or R_nom alone with the
// loop disabled; its status and slot copies must match it, and S must be
// 20 x R27 of the previous R. R_nom, cm_corr and the depth are drawn so that
// every bit of the sum takes both values inside the clamp range.

module asrc_lane_loop_tb;

  localparam real CORE_PERIOD = 0.74074;
  localparam int RESET_CYCLES = 8;
  localparam int EDGES = 40000;
  localparam longint RATIO_MIN = 64'h7943_5E60;
  localparam longint RATIO_MAX = 64'h86BC_A1AE;

  // CLOCK
  logic core_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  // DEVICE
  logic        reset_n = 1'b0;
  logic [6:0]  depth = 7'd32;
  logic [4:0]  accumulator_whole = '0;
  logic        go = 1'b0;
  logic        running = 1'b0;
  logic        loop_enable = 1'b1;
  logic [4:0]  kp = 5'd19;
  logic [4:0]  ki = 5'd9;
  logic [10:0] setpoint = 11'd1024;
  logic [31:0] ratio_nominal = 32'h7DED_097B;
  logic [27:0] correction = '0;
  logic [6:0]  write_seen;
  logic [6:0]  write_seen_next;
  logic [12:0] occ;
  logic [10:0] err;
  logic [27:0] integral;
  logic [27:0] integral_status;
  logic [31:0] ratio;
  logic [31:0] ratio_status;
  logic [55:0] slot_ratio;
  logic [31:0] step;

  asrc_lane_loop dut (
    .core_clk          (core_clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .wr_gray           (7'd0),
    .depth             (depth),
    .accumulator_whole (accumulator_whole),
    .go                (go),
    .running           (running),
    .loop_enable       (loop_enable),
    .kp                (kp),
    .ki                (ki),
    .setpoint          (setpoint),
    .ratio_nominal     (ratio_nominal),
    .correction        (correction),
    .write_seen        (write_seen),
    .write_seen_next   (write_seen_next),
    .occ               (occ),
    .err               (err),
    .integral          (integral),
    .integral_status   (integral_status),
    .ratio             (ratio),
    .ratio_status      (ratio_status),
    .slot_ratio        (slot_ratio),
    .step              (step)
  );

  // REFERENCE
  // Inputs as they stood in front of each edge
  typedef struct {
    longint error_value;
    int     shift;
    logic   enabled;
    longint nominal;
    longint integral_value;
    longint correction_value;
  } sample_t;

  sample_t history [$];
  int errors = 0;
  int checks = 0;
  int edge_count = 0;
  int low_bits [32];
  int high_bits [32];
  longint previous_ratio = -1;

  function automatic longint error_of(logic [6:0] rows, logic [4:0] whole, logic [10:0] target);
    longint value;
    value = 32 * longint'(rows) - longint'(whole) - longint'(target);
    return (value > 1023) ? 1023 : ((value < -1024) ? -1024 : value);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("edge %0d: %s", edge_count, message);
    end
  endfunction

  always @(posedge core_clk) begin
    sample_t now;
    sample_t three_back;
    sample_t two_back;
    sample_t one_back;
    longint total;
    longint want_step;
    edge_count++;
    now.error_value = error_of(depth, accumulator_whole, setpoint);
    now.shift = kp;
    now.enabled = loop_enable;
    now.nominal = longint'(ratio_nominal);
    now.integral_value = longint'($signed(integral));
    now.correction_value = longint'($signed(correction));
    history.push_back(now);
    if (history.size() > 4) begin
      void'(history.pop_front());
    end
    #(CORE_PERIOD / 4.0);
    if (history.size() == 4 && reset_n) begin
      three_back = history[0];
      two_back = history[1];
      one_back = history[2];
      total = one_back.nominal;
      if (one_back.enabled) begin
        total += (three_back.error_value <<< two_back.shift) + one_back.integral_value + one_back.correction_value;
      end
      if (total >= RATIO_MIN && total <= RATIO_MAX) begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          if (total[bit_index]) begin
            high_bits[bit_index]++;
          end else begin
            low_bits[bit_index]++;
          end
        end
      end
      total = (total < RATIO_MIN) ? RATIO_MIN : ((total > RATIO_MAX) ? RATIO_MAX : total);
      checks++;
      if (longint'(ratio) != total || ratio_status !== ratio || slot_ratio !== {2{ratio[31:4]}}) begin
        fail($sformatf("R 0x%08h (status 0x%08h, slot 0x%014h), expected 0x%08h", ratio, ratio_status, slot_ratio,
          total[31:0]));
      end
      if (previous_ratio >= 0) begin
        want_step = 20 * (previous_ratio >> 4);
        if (longint'(step) != want_step) begin
          fail($sformatf("S 0x%08h, expected 0x%08h", step, want_step[31:0]));
        end
      end
      previous_ratio = longint'(ratio);
    end
  end

  // STIMULUS
  // Changes on the falling edge. Stretches of 1 to 64 edges hold the loop
  // controls; the depth steps by at most one row, as in a lane.
  int stretch = 0;

  always @(negedge core_clk) begin
    if (reset_n) begin
      if (stretch == 0) begin
        stretch = $urandom_range(64, 1);
        go = $urandom_range(15) != 0;
        running = $urandom_range(3) != 0;
        loop_enable = $urandom_range(3) != 0;
        kp = 5'($urandom_range(21, 17));
        ki = 5'($urandom_range(9, 4));
        setpoint = 11'($urandom_range(1792, 256));
        case ($urandom_range(3))
          0: ratio_nominal = $urandom;
          1: ratio_nominal = 32'($urandom_range(32'h8300_0000, 32'h7D00_0000));
          default: ratio_nominal = 32'h7DED_097B ^ 32'($urandom_range(255));
        endcase
        case ($urandom_range(3))
          0: correction = 28'($urandom);
          1: correction = '0;
          default: correction = 28'($signed(16'($urandom)));
        endcase
        depth = 7'(setpoint / 32 + $urandom_range(4) - 2);
      end
      stretch--;
      if ($urandom_range(7) == 0) begin
        depth = depth + 7'($urandom_range(2)) - 7'd1;
      end
      accumulator_whole = 5'($urandom);
      if ($urandom_range(15) == 0) begin
        correction = correction + 28'($urandom_range(63)) - 28'd32;
      end
    end
  end

  // SEQUENCE
  initial begin
    int bits_missed;
    repeat (RESET_CYCLES) @(negedge core_clk);
    reset_n = 1'b1;
    go = 1'b1;
    repeat (EDGES) @(posedge core_clk);
    #(CORE_PERIOD / 2.0);
    bits_missed = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      bits_missed += (low_bits[bit_index] == 0) || (high_bits[bit_index] == 0);
    end
    $display("%0d edges checked; %0d bits of R never took both values inside the clamp range (bit 3: %0d low, %0d high)",
      checks, bits_missed, low_bits[3], high_bits[3]);
    if (bits_missed > 0) begin
      fail("a bit of the sum never took both values");
    end
    if (errors == 0 && checks > 0) begin
      $display("LOOP RATIO PASS");
    end else begin
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
