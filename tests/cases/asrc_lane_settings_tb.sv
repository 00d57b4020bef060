`timescale 1ns / 1fs

// The lane's settings unit alone. Its outputs must show the port values of
// the previous edge, and loop_enable_next the present cfg_loop_enable. From
// backgrounds of zeros, ones and random words, every single bit of the 55-bit
// settings word and of cm_corr is changed alone, in both directions, then
// random changes of any number of bits follow, with runs of unchanged values.

module asrc_lane_settings_tb;

  localparam real CORE_PERIOD = 0.74074;
  localparam int RESET_CYCLES = 4;
  localparam int SETTING_BITS = 55;
  localparam int CORRECTION_BITS = 28;
  localparam int RANDOM_BACKGROUNDS = 6;
  localparam int RANDOM_EDGES = 4000;

  // CLOCK
  logic core_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  // DEVICE
  logic        reset_n = 1'b0;
  logic [SETTING_BITS-1:0]    setting_word = '0;
  logic [CORRECTION_BITS-1:0] cm_corr = '0;
  logic        enable;
  logic        loop_enable;
  logic        loop_enable_next;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic [10:0] setpoint;
  logic [31:0] ratio_nominal;
  logic [27:0] correction;

  asrc_lane_settings dut (
    .core_clk         (core_clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .cfg_enable       (setting_word[54]),
    .cfg_loop_enable  (setting_word[53]),
    .cfg_kp           (setting_word[52:48]),
    .cfg_ki           (setting_word[47:43]),
    .cfg_setpoint     (setting_word[42:32]),
    .cfg_ratio_nom    (setting_word[31:0]),
    .cm_corr          (cm_corr),
    .enable           (enable),
    .loop_enable      (loop_enable),
    .loop_enable_next (loop_enable_next),
    .kp               (kp),
    .ki               (ki),
    .setpoint         (setpoint),
    .ratio_nominal    (ratio_nominal),
    .correction       (correction)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;
  int setting_changes = 0;
  int correction_changes = 0;
  logic [SETTING_BITS-1:0]    setting_before;
  logic [CORRECTION_BITS-1:0] correction_before;
  logic [SETTING_BITS-1:0]    setting_previous = 'x;
  logic [CORRECTION_BITS-1:0] correction_previous = 'x;

  // The outputs after each edge against the ports in front of it
  always @(posedge core_clk) begin
    setting_before = setting_word;
    correction_before = cm_corr;
    if (loop_enable_next !== setting_word[53]) begin
      errors++;
      $display("loop_enable_next %b, cfg_loop_enable %b", loop_enable_next, setting_word[53]);
    end
    #(CORE_PERIOD / 4.0);
    checks++;
    if ({enable, loop_enable, kp, ki, setpoint, ratio_nominal} !== setting_before) begin
      errors++;
      if (errors <= 12) begin
        $display("settings 0x%014h, expected 0x%014h (changed bits 0x%014h)", {enable, loop_enable, kp, ki, setpoint,
          ratio_nominal}, setting_before, setting_before ^ setting_previous);
      end
    end
    if (correction !== correction_before) begin
      errors++;
      if (errors <= 12) begin
        $display("correction 0x%07h, expected 0x%07h (changed bits 0x%07h)", correction, correction_before,
          correction_before ^ correction_previous);
      end
    end
    setting_changes += setting_before != setting_previous;
    correction_changes += correction_before != correction_previous;
    setting_previous = setting_before;
    correction_previous = correction_before;
  end

  // One value for one or more edges, applied after a falling edge
  task automatic apply(logic [SETTING_BITS-1:0] setting_value, logic [CORRECTION_BITS-1:0] correction_value, int edges);
    @(negedge core_clk);
    setting_word = setting_value;
    cm_corr = correction_value;
    repeat (edges - 1) @(negedge core_clk);
  endtask

  // Every bit alone, away from the background and back
  task automatic walk(logic [SETTING_BITS-1:0] setting_background, logic [CORRECTION_BITS-1:0] correction_background);
    apply(setting_background, correction_background, 2);
    for (int i = 0; i < SETTING_BITS; i++) begin
      apply(setting_background ^ (55'd1 << i), correction_background, 2);
      apply(setting_background, correction_background, 2);
    end
    for (int i = 0; i < CORRECTION_BITS; i++) begin
      apply(setting_background, correction_background ^ (28'd1 << i), 2);
      apply(setting_background, correction_background, 2);
    end
  endtask

  function automatic logic [SETTING_BITS-1:0] random_setting();
    return {$urandom, $urandom};
  endfunction

  // SEQUENCE
  initial begin
    logic [SETTING_BITS-1:0] setting_value;
    logic [CORRECTION_BITS-1:0] correction_value;

    // Reset loads on every edge
    for (int count = 0; count < RESET_CYCLES; count++) begin
      apply(random_setting(), 28'($urandom), 1);
    end
    @(negedge core_clk);
    reset_n = 1'b1;

    walk('0, '0);
    walk('1, '1);
    for (int background = 0; background < RANDOM_BACKGROUNDS; background++) begin
      walk(random_setting(), 28'($urandom));
    end

    // Random changes of any number of bits, with holds
    setting_value = setting_word;
    correction_value = cm_corr;
    for (int count = 0; count < RANDOM_EDGES; count++) begin
      case ($urandom_range(3))
        0: setting_value ^= 55'd1 << $urandom_range(SETTING_BITS - 1);
        1: correction_value ^= 28'd1 << $urandom_range(CORRECTION_BITS - 1);
        2: begin
          setting_value = random_setting();
          correction_value = 28'($urandom);
        end
        default: ;
      endcase
      apply(setting_value, correction_value, $urandom_range(1, 3));
    end
    @(negedge core_clk);
    @(negedge core_clk);

    $display("%0d edges checked, %0d settings and %0d correction changes", checks, setting_changes, correction_changes);
    if (errors == 0 && setting_changes > 0 && correction_changes > 0) begin
      $display("LANE SETTINGS PASS");
    end else begin
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
