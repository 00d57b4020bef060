`timescale 1ns / 1fs

module asrc_cm_tracker_tb;

  localparam real CORE_PERIOD = 0.74074;
  localparam int LANES = 8;
  localparam int RESET_CYCLES = 16;
  localparam int INTERVAL = 64;
  localparam int FIRST_SAMPLE_EDGE = 3;
  localparam int UPDATE_EDGES = 20;
  localparam int ENABLE_EDGES = 2;
  localparam longint LOWER = -(longint'(1) << 27);
  localparam longint UPPER = (longint'(1) << 27) - 1;
  localparam int RANDOM_UPDATES = 400;

  // CLOCK
  logic core_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  // DEVICE
  logic core_rst_n = 1'b0;
  logic setting_cm_enable = 1'b1;
  logic [3:0] setting_cm_shift = 4'd7;
  logic [7:0][27:0] integral = '0;
  logic [7:0] eligible = '0;
  logic [27:0] cm_corr;

  asrc_cm_tracker dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .setting_cm_enable (setting_cm_enable),
    .setting_cm_shift  (setting_cm_shift),
    .integral          (integral),
    .eligible          (eligible),
    .cm_corr           (cm_corr)
  );

  // REFERENCE
  function automatic longint recip(int count);
    return (count == 0) ? 0 : ((longint'(1) << 16) / count + 1) / 2;
  endfunction

  function automatic longint saturate(longint value);
    if (value > UPPER) begin
      return UPPER;
    end
    if (value < LOWER) begin
      return LOWER;
    end
    return value;
  endfunction

  function automatic longint reference(longint corr, logic [7:0] mask, logic [7:0][27:0] values, int shift);
    longint total;
    int count;
    total = 0;
    count = 0;
    for (int n = 0; n < LANES; n++) begin
      if (mask[n]) begin
        total += longint'(signed'(values[n]));
        count++;
      end
    end
    if (count == 0) begin
      return corr;
    end
    return saturate(corr + ((total * recip(count)) >>> (15 + shift)));
  endfunction

  // EDGES
  // Edge 1 is the first edge at which core_rst_n is high; samples are taken
  // on edges 3 + 64m and the new cm_corr stands after edge s + 20.
  longint edge_count = 0;
  longint sample_edge = FIRST_SAMPLE_EDGE;
  longint model = 0;
  longint pending = 0;
  longint clear_edge = -1;
  int updates = 0;
  int failures = 0;
  int near_lower [longint];
  int near_upper [longint];

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      edge_count <= edge_count + 1;
      if (edge_count + 1 == clear_edge) begin
        model <= 0;
      end else if (edge_count + 1 == sample_edge + UPDATE_EDGES) begin
        model <= (clear_edge >= 0) ? 0 : pending;
      end
    end
  end

  // CHECK
  // cm_corr is compared with the reference between every pair of edges.
  always @(negedge core_clk) begin
    if (core_rst_n && edge_count > 0) begin
      if (cm_corr !== 28'(model)) begin
        failures++;
        if (failures <= 10) begin
          $display("edge %0d: cm_corr 0x%07h, expected 0x%07h (%0d)", edge_count, cm_corr, 28'(model), model);
        end
      end
    end
  end

  // STEPS
  // Each step drives the inputs for the next sample right after the update
  // edge, and returns once the new value stands.
  task automatic step(logic [7:0] mask, logic [7:0][27:0] values, int shift);
    integral = values;
    eligible = mask;
    setting_cm_shift = 4'(shift);
    pending = reference(model, mask, values, shift);
    if (clear_edge < 0) begin
      if (pending - LOWER <= (1 << 17) && pending - LOWER > 0) begin
        near_lower[pending - LOWER]++;
      end
      if (UPPER - pending <= (1 << 17) && UPPER - pending > 0) begin
        near_upper[UPPER - pending]++;
      end
    end
    while (edge_count < sample_edge + UPDATE_EDGES) begin
      @(negedge core_clk);
    end
    sample_edge += INTERVAL;
    updates++;
  endtask

  // One eligible lane adds its integral shifted by cm_shift, so cm_corr moves
  // by exactly delta with cm_shift at 7. The other lanes carry values that
  // must be ignored.
  task automatic move(longint delta);
    logic [7:0][27:0] values;
    for (int n = 0; n < LANES; n++) begin
      values[n] = 28'($urandom);
    end
    values[3] = 28'(delta * 128);
    step(8'b0000_1000, values, 7);
  endtask

  // Large steps to within one step of a value, then the last step exactly.
  task automatic travel(longint target);
    longint delta;
    while (model != target) begin
      delta = target - model;
      if (delta > (1 << 20) - 1) begin
        delta = (1 << 20) - 1;
      end else if (delta < -(1 << 20)) begin
        delta = -(1 << 20);
      end
      move(delta);
    end
  endtask

  // Saturate, then walk back towards the limit from inside the range in steps
  // that land 2^k + 1, 2^k, 2^k - 1 and 1 away from it, reach it, and push
  // past it by 1 and by 2^k.
  task automatic approach_lower(int k);
    longint offset;
    offset = longint'(1) << k;
    travel(LOWER);
    move(-1);
    move(offset + 1);
    move(-1);
    move(-1);
    if (k > 1) begin
      move(-(offset - 2));
    end
    move(-1);
    move(-1);
    move(1);
    move(-2);
    move(-offset);
  endtask

  task automatic approach_upper(int k);
    longint offset;
    offset = longint'(1) << k;
    travel(UPPER);
    move(1);
    move(-offset - 1);
    move(1);
    move(1);
    if (k > 1) begin
      move(offset - 2);
    end
    move(1);
    move(1);
    move(-1);
    move(2);
    move(offset);
  endtask

  // Any eligible lanes and integrals, with cm_shift over its range.
  task automatic random_step(int magnitude_bits);
    logic [7:0][27:0] values;
    logic [7:0] mask;
    for (int n = 0; n < LANES; n++) begin
      values[n] = 28'($urandom);
      if (magnitude_bits < 28) begin
        values[n] = 28'(signed'(values[n]) >>> (28 - magnitude_bits));
      end
    end
    mask = 8'($urandom);
    if ($urandom_range(7) == 0) begin
      mask = '0;
    end
    step(mask, values, $urandom_range(12, 7));
  endtask

  // A cleared enable zeroes cm_corr two edges later and on every edge after
  // that, while samples go on. The enable returns right after an update edge.
  task automatic disable_tracker(int updates_off);
    setting_cm_enable = 1'b0;
    clear_edge = edge_count + ENABLE_EDGES;
    repeat (updates_off) begin
      random_step(28);
    end
    setting_cm_enable = 1'b1;
    clear_edge = -1;
  endtask

  // SEQUENCE
  int seed = 1;
  int missing;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (RESET_CYCLES + 2) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    repeat (RANDOM_UPDATES) begin
      random_step($urandom_range(28, 8));
    end
    disable_tracker(3);
    for (int k = 16; k >= 1; k--) begin
      approach_lower(k);
    end
    for (int k = 16; k >= 1; k--) begin
      approach_upper(k);
    end
    travel(LOWER + 5);
    repeat (RANDOM_UPDATES) begin
      random_step($urandom_range(20, 8));
    end
    repeat (2) @(negedge core_clk);

    // Every distance of 2^k - 1 and 1 from each limit, k = 1 to 16, was a result.
    missing = 0;
    for (int k = 1; k <= 16; k++) begin
      if (!near_lower.exists((longint'(1) << k) - 1) || !near_upper.exists((longint'(1) << k) - 1)) begin
        missing++;
      end
    end
    if (missing != 0) begin
      failures++;
      $display("%0d distances from the limits not reached", missing);
    end

    $display("%0d updates, %0d core edges, %0d values within 2^17 of -2^27 and %0d of 2^27 - 1", updates, edge_count,
             near_lower.num(), near_upper.num());
    if (failures == 0) begin
      $display("TRACKER SATURATION PASS");
    end else begin
      $display("TRACKER SATURATION FAIL: %0d mismatches", failures);
      $error("cm_corr differs from the reference");
    end
    $finish;
  end

endmodule
