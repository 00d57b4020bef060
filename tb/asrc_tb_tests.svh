  // LOCK WATCH
  bit [LANES-1:0] watch_lock;
  bit [LANES-1:0] lock_lost;
  real ratio_sum [LANES];
  longint ratio_cycles;

  always @(posedge core_clk) begin
    if (models_running) begin
      foreach (lanes[n]) begin
        if (watch_lock[n] && !lanes[n].locked) begin
          lock_lost[n] = 1'b1;
        end
        if (measuring) begin
          ratio_sum[n] += real'(lanes[n].ratio);
        end
      end
      if (measuring) begin
        ratio_cycles++;
      end
    end
  end

  // COMMON STEPS
  task automatic start_all(bit tracker_enable, int cm_shift);
    start_clocks();
    release_resets();
    write_register(ADDR_CM_CTRL, {20'd0, 4'(cm_shift), 7'd0, tracker_enable});
  endtask

  function automatic bit [LANES-1:0] running_mask();
    bit [LANES-1:0] mask;
    foreach (lanes[n]) begin
      mask[n] = lanes[n].state == RUN;
    end
    return mask;
  endfunction

  task automatic wait_running(bit [LANES-1:0] mask, int cycle_limit);
    for (int k = 0; k < cycle_limit; k++) begin
      if ((running_mask() & mask) == mask) begin
        return;
      end
      wait_core(1);
    end
    fail($sformatf("lanes 0x%02h not running after %0d cycles (running 0x%02h)", mask, cycle_limit,
                   running_mask()));
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY || data !== expected) begin
      fail($sformatf("%s: read of 0x%03h gave 0x%08h resp %b, expected 0x%08h", what, address, data, resp,
                     expected));
    end
  endtask

  // Holds a reset for at least the given core cycles, ending just after an axi_clk edge.
  task automatic hold_until(real start_ns, int cycles);
    real end_ns;
    end_ns = start_ns + cycles * core_period_ns;
    while ($realtime < end_ns - 0.01) begin
      #(2.0 * core_period_ns);
    end
  endtask

  // 1. WORKLOAD
  task automatic test_workload();
    localparam int WINDOW_CYCLES = 3000;
    longint start_edges [LANES];
    real start_ns [LANES];
    int start_slips [LANES];
    real window_ns;
    real input_msps;
    real output_msps;
    real lowest_msps;
    bit [31:0] ratio_word;
    bit [31:0] slips_word;
    bit [31:0] summary_word;

    watchdog_ns = 9000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = 600.0 * n / (LANES - 1);
    end
    start_all(1'b1, 8);
    enable_lanes('1, 1'b1);
    wait_locked('1, 3000);
    stop_on_failure();
    read_register(ADDR_SUMMARY, summary_word);
    if (summary_word[15:0] !== 16'hFFFF) begin
      fail($sformatf("SUMMARY 0x%08h with every lane locked", summary_word));
    end

    // measurement window
    foreach (lanes[n]) begin
      start_edges[n] = adc_edges[n];
      start_ns[n] = adc_last_edge_ns[n];
      start_slips[n] = lanes[n].slips;
      window_beats[n] = 0;
      ratio_sum[n] = 0.0;
    end
    ratio_cycles = 0;
    lock_lost = '0;
    watch_lock = '1;
    measuring = 1'b1;
    window_ns = $realtime;
    fork
      wait_core(WINDOW_CYCLES);
      begin
        for (int n = 0; n < LANES; n++) begin
          read_register(lane_address(n, OFFSET_RATIO), ratio_word);
        end
      end
    join
    measuring = 1'b0;
    watch_lock = '0;
    window_ns = $realtime - window_ns;

    // figures
    lowest_msps = 1.0e9;
    for (int n = 0; n < LANES; n++) begin
      read_register(lane_address(n, OFFSET_RATIO), ratio_word);
      read_register(lane_address(n, OFFSET_SLIPS), slips_word);
      input_msps = 1000.0 * ROW_SAMPLES * (adc_edges[n] - start_edges[n]) / (adc_last_edge_ns[n] - start_ns[n]);
      output_msps = 1000.0 * SLOTS * window_beats[n] / window_ns;
      $display("lane %0d: ADC %0.1f ppm, input %0.2f MS/s, output %0.2f MS/s, LANE_RATIO 0x%08h (%0.7f), mean R %0.7f, slips %0d",
               n, adc_ppm[n], input_msps, output_msps, ratio_word, real'(ratio_word) / 2.0 ** 31,
               ratio_sum[n] / ratio_cycles / 2.0 ** 31, slips_word);
      if (lock_lost[n]) begin
        fail($sformatf("lane %0d lost lock in the window", n));
      end
      if (lanes[n].slips != start_slips[n] || slips_word != 0) begin
        fail($sformatf("lane %0d slipped in the workload", n));
      end
      if (input_msps < lowest_msps) begin
        lowest_msps = input_msps;
      end
    end
    stop_on_failure();
    $display("FIGURE lane_msps %0.2f", lowest_msps);
  endtask

  // 2. CORE RESET ALONE
  task automatic test_core_reset();
    bit [31:0] data;
    bit [1:0] resp;
    longint restarted [LANES];
    real reset_start_ns;

    watchdog_ns = 6000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = 50.0 + 70.0 * n;
    end
    start_all(1'b1, 8);
    enable_lanes('1, 1'b1);
    wait_running('1, 800);
    wait_core(300);

    // reset in mid-traffic, with the AXI side kept busy
    @(posedge axi_clk);
    #(0.05);
    set_core_reset(1'b0);
    reset_start_ns = $realtime;
    read_register(ADDR_SUMMARY, data);
    read_register(lane_address(0, OFFSET_STATUS), data);
    hold_until(reset_start_ns, 20);
    set_core_reset(1'b1);
    axi_read(lane_address(0, OFFSET_STATUS), data, resp);
    if (resp !== RESP_OKAY) begin
      fail("read in the first axi cycle after the core reset failed");
    end
    write_register(lane_address(5, OFFSET_SETPOINT), 32'd1024);
    foreach (lanes[n]) begin
      restarted[n] = valid_beats[n];
    end

    // every lane restarts and matches the model again
    wait_running('1, 800);
    wait_core(200);
    foreach (lanes[n]) begin
      if (valid_beats[n] - restarted[n] < 100) begin
        fail($sformatf("lane %0d sent %0d beats after the core reset", n, valid_beats[n] - restarted[n]));
      end
    end
  endtask

  // 3. AXI RESET ALONE
  task automatic test_axi_reset();
    bit [31:0] data;
    bit [1:0] resp;

    watchdog_ns = 6000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = 40.0 + 65.0 * n;
    end
    start_all(1'b1, 9);
    for (int n = 0; n < LANES; n++) begin
      configure_lane(n, 1'b1, 1'b1, 768 + 64 * n, RATIO_NOM_RESET);
    end
    wait_running('1, 800);
    wait_core(200);

    // a read is in flight when the reset comes
    fork
      axi_read(lane_address(2, OFFSET_RATIO), data, resp);
      pulse_axi_reset(20);
    join
    axi_read(ADDR_ID, data, resp);
    if (resp !== RESP_OKAY || data !== ID_VALUE) begin
      fail($sformatf("ID read in the first axi cycle after the AXI reset gave 0x%08h resp %b", data, resp));
    end
    expect_read(ADDR_CM_CTRL, 32'h0000_0800, "CM_CTRL after AXI reset");
    for (int n = 0; n < LANES; n++) begin
      expect_read(lane_address(n, OFFSET_CTRL), 32'h0009_1302, "LANE_CTRL after AXI reset");
      expect_read(lane_address(n, OFFSET_SETPOINT), 32'd1024, "LANE_SETPOINT after AXI reset");
    end

    // the lanes take the reset settings, so they stop
    wait_core(100);
    if (running_mask() != '0) begin
      fail($sformatf("lanes 0x%02h still running with enable back at its reset value", running_mask()));
    end
    enable_lanes('1, 1'b1);
    wait_running('1, 800);
    wait_core(200);
  endtask

  // 4. ONE LANE'S ADC RESET ALONE
  localparam int ADC_RESET_LANE = 3;
  localparam int RESTART_LANE = 0;
  bit adc_reset_window;
  int adc_reset_window_lane;
  longint adc_reset_window_valids;

  always @(negedge core_clk) begin
    if (adc_reset_window && eq_valid[adc_reset_window_lane] === 1'b1) begin
      adc_reset_window_valids++;
    end
  end

  task automatic test_adc_reset();
    bit [31:0] data;
    longint others [LANES];
    longint cycles;
    longint first_beat;

    watchdog_ns = 7000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = 30.0 + 75.0 * n;
    end
    start_all(1'b1, 7);
    enable_lanes('1, 1'b1);
    wait_locked('1, 3000);
    stop_on_failure();

    foreach (lanes[n]) begin
      others[n] = valid_beats[n];
    end
    cycles = core_cycle;
    watch_lock = '1 & ~(1 << ADC_RESET_LANE);
    lock_lost = '0;
    adc_reset_window_lane = ADC_RESET_LANE;
    fork
      pulse_adc_reset(ADC_RESET_LANE, 24, 0.45);
      begin
        // after the reset has crossed and the lane's pipeline has drained, nothing is valid
        wait_core(ADC_STATE_STAGES + OUTPUT_LATENCY + 2);
        adc_reset_window_valids = 0;
        adc_reset_window = 1'b1;
        read_register(ADDR_CM_CORR, data);
        read_register(ADDR_SUMMARY, data);
      end
    join
    adc_reset_window = 1'b0;
    if (adc_reset_window_valids != 0) begin
      fail($sformatf("lane %0d sent %0d valid beats while its ADC reset was held", ADC_RESET_LANE,
                     adc_reset_window_valids));
    end
    first_beat = lanes[ADC_RESET_LANE].beats;
    wait_running(1 << ADC_RESET_LANE, 400);
    wait_core(OUTPUT_LATENCY + 20);
    if (valid_beats[ADC_RESET_LANE] == 0 || lanes[ADC_RESET_LANE].beats <= first_beat) begin
      fail("no output after the ADC reset");
    end else begin
      $display("lane %0d first beat after the ADC reset, model beat %0d, matched", ADC_RESET_LANE, first_beat);
    end
    wait_core(300);
    watch_lock = '0;

    // other lanes kept one beat per cycle and their lock
    cycles = core_cycle - cycles;
    foreach (lanes[n]) begin
      if (n != ADC_RESET_LANE && (valid_beats[n] - others[n] < cycles - 2 || lock_lost[n])) begin
        fail($sformatf("lane %0d disturbed by lane %0d's ADC reset (%0d beats in %0d cycles)", n, ADC_RESET_LANE,
                       valid_beats[n] - others[n], cycles));
      end
    end

    // each lane's ADC reset status, read while that reset is held
    for (int n = 0; n < LANES; n++) begin
      set_adc_reset(n, 1'b0);
      wait_core(ADC_STATE_STAGES + 1);
      read_register(lane_address(n, OFFSET_STATUS), data);
      if (data[2:0] !== 3'b100) begin
        fail($sformatf("LANE_STATUS 0x%08h of lane %0d with its ADC reset held", data, n));
      end
      read_register(ADDR_SUMMARY, data);
      if (data[23:16] !== 8'(1 << n) || data[n] !== 1'b0 || data[8 + n] !== 1'b0) begin
        fail($sformatf("SUMMARY 0x%08h with the ADC reset of lane %0d held", data, n));
      end
      set_adc_reset(n, 1'b1);
    end
    wait_running('1, 400);
    wait_core(OUTPUT_LATENCY + 20);
    read_register(ADDR_SUMMARY, data);
    if (data[23:16] !== 8'h00 || data[7:0] !== 8'hFF) begin
      fail($sformatf("SUMMARY 0x%08h once every lane runs again", data));
    end
    restart_from_row_zero();
  endtask

  // The release comes just after an adc_clk edge, so the lane leaves OFF while W is still zero and the
  // rows written from row 0 alone decide when it primes. The start therefore shows the write pointer's
  // reset value, and the held status shows that the pointer stays at zero.
  task automatic restart_from_row_zero();
    localparam int SETPOINT_ROWS = 8;
    bit [31:0] data;
    real earliest_ns;
    real release_ns;
    real first_valid_ns;
    bit wait_seen;

    wait_running(1 << RESTART_LANE, 400);
    wait_core(100);

    // reset in mid-traffic, with the setpoint written while it is held
    wait_adc_edge(RESTART_LANE);
    #(0.3);
    set_adc_reset(RESTART_LANE, 1'b0);
    wait_core(ADC_STATE_STAGES + OUTPUT_LATENCY + 2);
    adc_reset_window_lane = RESTART_LANE;
    adc_reset_window_valids = 0;
    adc_reset_window = 1'b1;
    write_register(lane_address(RESTART_LANE, OFFSET_SETPOINT), 32'(32 * SETPOINT_ROWS));
    for (int k = 0; k < 8; k++) begin
      expect_read(lane_address(RESTART_LANE, OFFSET_STATUS), 32'h0000_0004,
                  "LANE_STATUS with the ADC reset held (OFF, W and occupancy at zero)");
    end
    read_register(ADDR_SUMMARY, data);
    if (data[16 + RESTART_LANE] !== 1'b1 || data[RESTART_LANE] !== 1'b0 || data[8 + RESTART_LANE] !== 1'b0) begin
      fail($sformatf("SUMMARY 0x%08h with the ADC reset of lane %0d held", data, RESTART_LANE));
    end

    // Release just after a rising edge. The first valid beat then needs rows 0 to 7 written from the third
    // adc_clk edge on, the pointer's three core edges, PRIME and the output latency.
    wait_adc_edge(RESTART_LANE);
    #(0.05);
    set_adc_reset(RESTART_LANE, 1'b1);
    adc_reset_window = 1'b0;
    if (adc_reset_window_valids != 0) begin
      fail($sformatf("lane %0d sent %0d valid beats while its ADC reset was held", RESTART_LANE,
                     adc_reset_window_valids));
    end
    release_ns = $realtime;
    earliest_ns = (ADC_RESET_STAGES + SETPOINT_ROWS - 1) * ADC_PERIOD_NS + (3 + PRIME_CYCLES + OUTPUT_LATENCY) *
                  core_period_ns;
    wait_seen = 1'b0;
    first_valid_ns = 0.0;
    for (int k = 0; k < 200 && first_valid_ns == 0.0; k++) begin
      @(negedge core_clk);
      if (!wait_seen && lanes[RESTART_LANE].state == WAIT) begin
        wait_seen = 1'b1;
        if (lanes[RESTART_LANE].rn != 0) begin
          fail($sformatf("lane %0d left OFF at row %0d, so this start does not show the write pointer's reset",
                         RESTART_LANE, lanes[RESTART_LANE].rn));
        end
      end
      if (eq_valid[RESTART_LANE] === 1'b1) begin
        first_valid_ns = $realtime;
      end
    end
    if (first_valid_ns == 0.0) begin
      fail($sformatf("lane %0d sent nothing after its ADC reset", RESTART_LANE));
    end else if (first_valid_ns - release_ns < earliest_ns) begin
      fail($sformatf("lane %0d sent its first beat %0.2f ns after the ADC reset's release, before rows 0 to %0d can be written",
                     RESTART_LANE, first_valid_ns - release_ns, SETPOINT_ROWS - 1));
    end else begin
      $display("lane %0d restarted from row 0, first beat %0.2f ns after the release", RESTART_LANE,
               first_valid_ns - release_ns);
    end
    read_register(ADDR_SUMMARY, data);
    if (data[16 + RESTART_LANE] !== 1'b0) begin
      fail($sformatf("SUMMARY 0x%08h after the ADC reset of lane %0d ended", data, RESTART_LANE));
    end
    read_register(lane_address(RESTART_LANE, OFFSET_STATUS), data);
    wait_core(200);
  endtask

  // 5. RESETS AT MINIMUM LENGTH, RANDOM START
  task automatic random_settings();
    for (int n = 0; n < LANES; n++) begin
      bank_write_random_lane(n);
    end
    write_register(ADDR_CM_CTRL, {20'd0, 4'(random_range(5, 14)), 7'd0, 1'(random_range(0, 1))});
  endtask

  task automatic bank_write_random_lane(int n);
    bit [31:0] ratio;
    ratio = RATIO_NOM_RESET + 32'(random_range(-(1 << 18), 1 << 18));
    write_register(lane_address(n, OFFSET_SETPOINT), 32'(random_range(200, 1900)));
    write_register(lane_address(n, OFFSET_RATIO_NOM), ratio);
    write_register(lane_address(n, OFFSET_CTRL), lane_ctrl_word(random_range(0, 3) != 0, random_range(0, 7) != 0,
                                                              random_range(15, 23), random_range(2, 11)));
  endtask

  task automatic pulse_axi_reset_later(int delay_cycles);
    wait_core(delay_cycles);
    pulse_axi_reset(16);
  endtask

  task automatic pulse_adc_reset_later(int n, int delay_cycles);
    wait_core(delay_cycles);
    pulse_adc_reset(n, 16, 0.3);
  endtask

  task automatic test_reset_sweep();
    bit [31:0] data;
    bit [1:0] resp;
    int lane;

    watchdog_ns = 12000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = real'(random_range(-600, 600));
    end
    start_all(1'b0, 8);
    random_settings();
    wait_core(random_range(300, 600));

    // each reset alone at its minimum length
    pulse_core_reset(16);
    read_register(ADDR_SUMMARY, data);
    wait_core(random_range(150, 300));
    pulse_axi_reset(16);
    read_register(ADDR_ID, data);
    random_settings();
    wait_core(random_range(150, 300));
    lane = random_range(0, LANES - 1);
    pulse_adc_reset(lane, 16, 0.2 + 0.1 * random_range(0, 8));
    wait_core(random_range(150, 300));

    // all together
    fork
      pulse_core_reset(16);
      pulse_axi_reset_later(random_range(0, 6));
      pulse_adc_reset_later(0, random_range(0, 10));
      pulse_adc_reset_later(1, random_range(0, 10));
      pulse_adc_reset_later(2, random_range(0, 10));
      pulse_adc_reset_later(3, random_range(0, 10));
      pulse_adc_reset_later(4, random_range(0, 10));
      pulse_adc_reset_later(5, random_range(0, 10));
      pulse_adc_reset_later(6, random_range(0, 10));
      pulse_adc_reset_later(7, random_range(0, 10));
    join
    read_register(ADDR_ID, data);
    random_settings();
    wait_core(300);

    // the AXI reset in each axi_clk cycle of a write and of a read, up to the response
    for (int k = 0; k < 12; k++) begin
      fork
        axi_write(lane_address(k % LANES, OFFSET_SETPOINT), 32'd700, 4'hF, resp);
        begin
          repeat (k) @(posedge axi_clk);
          pulse_axi_reset(16);
        end
      join
      axi_read(lane_address(k % LANES, OFFSET_SETPOINT), data, resp);
      if (resp !== RESP_OKAY || data !== 32'd1024) begin
        fail($sformatf("setpoint 0x%08h resp %b after an AXI reset %0d cycles into a write", data, resp, k));
      end
      fork
        axi_read(lane_address(k % LANES, OFFSET_RATIO), data, resp);
        begin
          repeat (k) @(posedge axi_clk);
          pulse_axi_reset(16);
        end
      join
      expect_read(ADDR_ID, ID_VALUE, "ID after an AXI reset during a read");
    end

    // the core reset in each cycle of a setting's way to a lane, and of a status read
    random_settings();
    for (int k = 0; k < BANK_WRITE_LATENCY + CHANNEL_STAGES + 3; k++) begin
      fork
        write_register(lane_address(k % LANES, OFFSET_CTRL), lane_ctrl_word(1'b1, 1'b1, 19, 9));
        begin
          wait_core(2 * k);
          pulse_core_reset(16);
        end
      join
      fork
        read_register(lane_address(k % LANES, OFFSET_STATUS), data);
        begin
          wait_core(k);
          pulse_core_reset(16);
        end
      join
      wait_core(random_range(20, 80));
    end

    // the ADC reset across the write pointer's change, at phases over one ADC cycle
    lane = random_range(0, LANES - 1);
    enable_lanes('1, 1'b1);
    wait_core(200);
    for (int k = 0; k < 8; k++) begin
      pulse_adc_reset(lane, 16, 0.02 + 0.15 * k);
      wait_core(random_range(30, 120));
    end
    wait_running('1, 800);
    wait_core(100);
  endtask

  // 6. FULL END ON EVERY LANE
  // Lanes 1 and 5 fill through fast ADC clocks at the reset R_nom, the others through a low R_nom.
  task automatic test_slip_full();
    watchdog_ns = 8000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = 20.0 * n;
    end
    adc_ppm[1] = 3000.0;
    adc_ppm[5] = 2000.0;
    start_all(1'b0, 8);
    for (int n = 0; n < LANES; n++) begin
      configure_lane(n, 1'b1, 1'b0, 1792,
                     (n == 1 || n == 5) ? RATIO_NOM_RESET : 32'h7C00_0000 - 32'h0100_0000 * (n % 3));
    end
    wait_slips(1'b0, 2, 6000);
    check_slips(1'b0, 2);
  endtask

  // 7. EMPTY END ON EVERY LANE
  // Lanes 2 and 6 drain through slow ADC clocks at the reset R_nom, the others through a high R_nom.
  task automatic test_slip_empty();
    watchdog_ns = 8000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = -15.0 * n;
    end
    adc_ppm[2] = -15000.0;
    adc_ppm[6] = -12000.0;
    start_all(1'b0, 8);
    for (int n = 0; n < LANES; n++) begin
      configure_lane(n, 1'b1, 1'b0, 256,
                     (n == 2 || n == 6) ? RATIO_NOM_RESET : 32'h8100_0000 + 32'h0100_0000 * (n % 3));
    end
    wait_slips(1'b1, 2, 6000);
    check_slips(1'b1, 2);
  endtask

  task automatic wait_slips(bit empty, int count, int cycle_limit);
    bit done;
    for (int k = 0; k < cycle_limit; k++) begin
      done = 1'b1;
      foreach (lanes[n]) begin
        if ((empty ? lanes[n].empty_slips : lanes[n].full_slips) < count) begin
          done = 1'b0;
        end
      end
      if (done) begin
        return;
      end
      wait_core(1);
    end
  endtask

  // Every lane has slipped at one end only, and LANE_SLIPS and the restarted lanes match the model.
  task automatic check_slips(bit empty, int count);
    bit [31:0] data;
    string end_name;
    end_name = empty ? "empty" : "full";
    foreach (lanes[n]) begin
      if ((empty ? lanes[n].empty_slips : lanes[n].full_slips) < count ||
          (empty ? lanes[n].full_slips : lanes[n].empty_slips) != 0) begin
        fail($sformatf("lane %0d slipped %0d times at the empty end and %0d at the full end (%0d wanted at the %s end)",
                       n, lanes[n].empty_slips, lanes[n].full_slips, count, end_name));
      end
    end
    stop_on_failure();
    for (int n = 0; n < LANES; n++) begin
      read_register(lane_address(n, OFFSET_SLIPS), data);
      if (data < 32'(count)) begin
        fail($sformatf("LANE_SLIPS of lane %0d reads %0d after %0d %s-end slips", n, data, count, end_name));
      end
    end
    wait_running('1, 400);
    wait_core(100);
    $display("slips at the %s end: %0d %0d %0d %0d %0d %0d %0d %0d", end_name, lanes[0].slips, lanes[1].slips,
             lanes[2].slips, lanes[3].slips, lanes[4].slips, lanes[5].slips, lanes[6].slips, lanes[7].slips);
  endtask

  // 8. COMMON-MODE TRACKER
  task automatic test_tracker();
    localparam real COMMON_PPM = 300.0;
    bit [31:0] first_corr;
    bit [31:0] last_corr;
    bit [31:0] data;
    real target;

    watchdog_ns = 30000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = COMMON_PPM - 150.0 + 300.0 * n / (LANES - 1);
    end
    start_all(1'b0, 7);
    enable_lanes('1, 1'b1);
    wait_locked('1, 3000);
    stop_on_failure();

    // the tracker starts once every lane has settled on its own integral
    lock_lost = '0;
    watch_lock = '1;
    write_register(ADDR_CM_CTRL, 32'h0000_0701);
    read_register(ADDR_CM_CORR, first_corr);
    wait_core(3500);
    read_register(ADDR_CM_CORR, last_corr);
    watch_lock = '0;
    target = COMMON_PPM * 1.0e-6 * real'(RATIO_NOM_RESET);
    $display("cm_corr 0x%08h then 0x%08h, common offset %0.0f", first_corr, last_corr, target);
    if ($signed(last_corr) <= $signed(first_corr) || $signed(last_corr) < 0 ||
        real'($signed(last_corr)) > 1.2 * target) begin
      fail($sformatf("cm_corr did not move toward the common offset (%0d then %0d, offset %0.0f)",
                     $signed(first_corr), $signed(last_corr), target));
    end
    if (lock_lost != '0) begin
      fail($sformatf("lanes 0x%02h lost lock with the tracker on", lock_lost));
    end
    stop_on_failure();

    // A lane that leaves RUN with its loop off must still clear I, which is otherwise held.
    for (int n = 0; n < LANES; n++) begin
      write_register(lane_address(n, OFFSET_CTRL), lane_ctrl_word(1'b1, 1'b0, 19, 9));
    end
    for (int n = 0; n < LANES; n++) begin
      read_register(lane_address(n, OFFSET_INTEGRAL), data);
      if (data == 0) begin
        fail($sformatf("lane %0d integral already zero before its disable", n));
      end
    end
    restart_lanes(1'b0, 1024, 1024);
    restart_lanes(1'b1, 1792, 256);
    drive_integral_limits();

    // lane 0 alone drives cm_corr to each of its limits
    for (int n = 1; n < LANES; n++) begin
      write_register(lane_address(n, OFFSET_CTRL), lane_ctrl_word(1'b0, 1'b1, 19, 9));
    end
    drive_correction_limit(1'b1);
    drive_correction_limit(1'b0);
  endtask

  // An R_nom far outside the clamp range holds lane 0's ratio at R_MIN for the upper limit or at R_MAX for
  // the lower one. Its occupancy error then keeps one sign and its integral stays at the same limit between
  // slips, so at cm_shift 7 each tracker update moves cm_corr by about 2^20. Every CM_CORR read on the way is
  // compared with the model, and the reads after the limit with the saturated value itself.
  task automatic drive_correction_limit(bit upper);
    localparam int HOLD_CYCLES = 4 * TRACKER_INTERVAL;
    int limit;
    bit [31:0] limit_word;
    bit [31:0] data;
    longint reached_cycle;
    bit below_seen;

    limit = upper ? INTEGRAL_MAX : INTEGRAL_MIN;
    limit_word = upper ? 32'h07FF_FFFF : 32'hF800_0000;
    write_register(ADDR_CM_CTRL, 32'h0000_0700);
    write_register(lane_address(0, OFFSET_SETPOINT), upper ? 32'd256 : 32'd1792);
    write_register(lane_address(0, OFFSET_RATIO_NOM), upper ? 32'h0000_0000 : 32'hFFFF_FFFF);
    for (int k = 0; k < 3000 && lanes[0].integral != limit; k++) begin
      wait_core(1);
    end
    if (lanes[0].integral != limit) begin
      fail($sformatf("lane 0 integral %0d, not at its limit %0d", lanes[0].integral, limit));
      return;
    end
    expect_read(ADDR_CM_CORR, 32'h0000_0000, "CM_CORR with the tracker disabled");

    // the tracker's way to the limit
    write_register(ADDR_CM_CTRL, 32'h0000_0701);
    for (int k = 0; k < 800 && tracker.cm_corr != limit; k++) begin
      read_register(ADDR_CM_CORR, data);
    end
    if (tracker.cm_corr != limit) begin
      fail($sformatf("cm_corr %0d, not at its limit %0d", tracker.cm_corr, limit));
      return;
    end

    // held there over the following updates
    wait_core(2);
    reached_cycle = core_cycle;
    while (core_cycle < reached_cycle + HOLD_CYCLES) begin
      expect_read(ADDR_CM_CORR, limit_word, "CM_CORR after saturation");
    end
    $display("cm_corr held at 0x%08h from cycle %0d", limit_word, reached_cycle);

    // With lane 1 added at its lower integral limit the eligible sum is -1, so each update with both lanes
    // eligible takes 1 off cm_corr. The first leaves it at 2^27 - 2, just inside the upper threshold.
    if (upper) begin
      write_register(lane_address(1, OFFSET_SETPOINT), 32'd1792);
      write_register(lane_address(1, OFFSET_RATIO_NOM), 32'hFFFF_FFFF);
      write_register(lane_address(1, OFFSET_CTRL), lane_ctrl_word(1'b1, 1'b1, 19, 9));
      below_seen = 1'b0;
      for (int k = 0; k < 600 && !below_seen; k++) begin
        read_register(ADDR_CM_CORR, data);
        below_seen = data == 32'h07FF_FFFE;
      end
      if (!below_seen) begin
        fail("CM_CORR never read 0x07FFFFFE with one lane at each integral limit");
      end
      write_register(lane_address(1, OFFSET_CTRL), lane_ctrl_word(1'b0, 1'b1, 19, 9));
    end
  endtask

  // Disables every lane with the loop as given, checks that LANE_INTEGRAL reads zero, and restarts the lanes
  // with the loop on, so the restarted integral is compared with the model's through the outputs. Lanes 0 to 3
  // restart at the first setpoint, lanes 4 to 7 at the second.
  task automatic restart_lanes(bit loop_enable, int lower_setpoint, int upper_setpoint);
    bit [31:0] data;
    for (int n = 0; n < LANES; n++) begin
      write_register(lane_address(n, OFFSET_CTRL), lane_ctrl_word(1'b0, loop_enable, 19, 9));
    end
    for (int n = 0; n < LANES; n++) begin
      read_register(lane_address(n, OFFSET_INTEGRAL), data);
      if (data != 0) begin
        fail($sformatf("LANE_INTEGRAL of disabled lane %0d reads 0x%08h (loop enable %b)", n, data, loop_enable));
      end
      write_register(lane_address(n, OFFSET_SETPOINT), 32'(n < LANES / 2 ? lower_setpoint : upper_setpoint));
    end
    enable_lanes('1, 1'b1);
    wait_running('1, 400);
    wait_core(300);
  endtask

  // Swapping the setpoints leaves each lane 1,536 samples from its new setpoint, so err saturates and I
  // reaches its upper limit in lanes 0 to 3 and its lower limit in lanes 4 to 7.
  task automatic drive_integral_limits();
    bit [31:0] data;
    bit [LANES-1:0] limit_seen;
    for (int n = 0; n < LANES; n++) begin
      write_register(lane_address(n, OFFSET_SETPOINT), n < LANES / 2 ? 32'd256 : 32'd1792);
    end
    limit_seen = '0;
    for (int k = 0; k < 1500 && limit_seen != '1; k++) begin
      wait_core(1);
      foreach (lanes[n]) begin
        if (lanes[n].integral == (n < LANES / 2 ? INTEGRAL_MAX : INTEGRAL_MIN)) begin
          limit_seen[n] = 1'b1;
        end
      end
    end
    if (limit_seen != '1) begin
      fail($sformatf("integral limits reached only in lanes 0x%02h", limit_seen));
    end
    for (int n = 0; n < LANES; n++) begin
      read_register(lane_address(n, OFFSET_INTEGRAL), data);
    end
  endtask

  // 9. REGISTER ACCESS
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] read_data;
    bit [1:0] resp;
    bit [1:0] read_resp;
    bit [11:0] unmapped [8];

    watchdog_ns = 9000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = 100.0 * n;
    end
    start_all(1'b0, 8);

    // reset values
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CM_CTRL, 32'h0000_0800, "CM_CTRL reset");
    for (int n = 0; n < LANES; n++) begin
      expect_read(lane_address(n, OFFSET_CTRL), 32'h0009_1302, "LANE_CTRL reset");
      expect_read(lane_address(n, OFFSET_SETPOINT), 32'd1024, "LANE_SETPOINT reset");
      expect_read(lane_address(n, OFFSET_RATIO_NOM), 32'h7DED_097B, "LANE_RATIO_NOM reset");
      for (bit [11:0] offset = OFFSET_STATUS; offset <= OFFSET_SLIPS; offset += 4) begin
        read_register(lane_address(n, offset), data);
      end
    end
    read_register(ADDR_CM_CORR, data);
    read_register(ADDR_SUMMARY, data);

    // unmapped addresses answer SLVERR, read zero and keep every setting
    unmapped = '{12'h010, 12'h0FC, 12'h11C, 12'h1FC, 12'h200, 12'hFFC, 12'h002, 12'h105};
    foreach (unmapped[k]) begin
      axi_read(unmapped[k], data, resp);
      axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== RESP_SLVERR) begin
        fail($sformatf("write to unmapped 0x%03h answered %b", unmapped[k], resp));
      end
    end
    expect_read(lane_address(0, OFFSET_SETPOINT), 32'd1024, "setpoint after unmapped writes");

    // read-only registers ignore writes
    axi_write(ADDR_ID, 32'h0, 4'hF, resp);
    axi_write(lane_address(3, OFFSET_RATIO), 32'h0, 4'hF, resp);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");

    // values and clamps
    write_register(ADDR_CM_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CM_CTRL, 32'h0000_0C01, "CM_CTRL clamped high");
    write_register(ADDR_CM_CTRL, 32'h0000_0000);
    expect_read(ADDR_CM_CTRL, 32'h0000_0700, "CM_CTRL clamped low");
    write_register(ADDR_CM_CTRL, 32'h0000_0A00);
    expect_read(ADDR_CM_CTRL, 32'h0000_0A00, "CM_CTRL in range");
    for (int n = 0; n < LANES; n++) begin
      write_register(lane_address(n, OFFSET_CTRL), 32'hFFFF_FFFE);
      expect_read(lane_address(n, OFFSET_CTRL), 32'h0009_1502, "LANE_CTRL clamped high");
      write_register(lane_address(n, OFFSET_CTRL), 32'h0000_0000);
      expect_read(lane_address(n, OFFSET_CTRL), 32'h0004_1100, "LANE_CTRL clamped low");
      write_register(lane_address(n, OFFSET_CTRL), lane_ctrl_word(1'b0, 1'b1, 18, 6));
      expect_read(lane_address(n, OFFSET_CTRL), 32'h0006_1202, "LANE_CTRL in range");
      write_register(lane_address(n, OFFSET_SETPOINT), 32'hFFFF_FFFF);
      expect_read(lane_address(n, OFFSET_SETPOINT), 32'd1792, "LANE_SETPOINT clamped high");
      write_register(lane_address(n, OFFSET_SETPOINT), 32'd3);
      expect_read(lane_address(n, OFFSET_SETPOINT), 32'd256, "LANE_SETPOINT clamped low");
      write_register(lane_address(n, OFFSET_SETPOINT), 32'd1000 + n);
      expect_read(lane_address(n, OFFSET_SETPOINT), 32'd1000 + n, "LANE_SETPOINT in range");
      write_register(lane_address(n, OFFSET_RATIO_NOM), 32'h8000_0000 + n);
      expect_read(lane_address(n, OFFSET_RATIO_NOM), 32'h8000_0000 + n, "LANE_RATIO_NOM");

      // byte strobes, every byte of the data differing from the stored word
      axi_write(lane_address(n, OFFSET_CTRL), 32'h0008_1400, 4'b0101, resp);
      expect_read(lane_address(n, OFFSET_CTRL), 32'h0008_1200, "LANE_CTRL bytes 0 and 2");
      axi_write(lane_address(n, OFFSET_CTRL), 32'h0005_1103, 4'b1010, resp);
      expect_read(lane_address(n, OFFSET_CTRL), 32'h0008_1100, "LANE_CTRL bytes 1 and 3");
      axi_write(lane_address(n, OFFSET_SETPOINT), 32'h0000_0510, 4'b0101, resp);
      expect_read(lane_address(n, OFFSET_SETPOINT), 32'd784, "LANE_SETPOINT bytes 0 and 2");
      axi_write(lane_address(n, OFFSET_SETPOINT), 32'h0000_0627, 4'b1010, resp);
      expect_read(lane_address(n, OFFSET_SETPOINT), 32'd1552, "LANE_SETPOINT bytes 1 and 3");
      axi_write(lane_address(n, OFFSET_RATIO_NOM), 32'h1122_3344, 4'b0101, resp);
      expect_read(lane_address(n, OFFSET_RATIO_NOM), 32'h8022_0044, "LANE_RATIO_NOM bytes 0 and 2");
      axi_write(lane_address(n, OFFSET_RATIO_NOM), 32'h5566_7788, 4'b1010, resp);
      expect_read(lane_address(n, OFFSET_RATIO_NOM), 32'h5522_7744, "LANE_RATIO_NOM bytes 1 and 3");
    end
    axi_write(ADDR_CM_CTRL, 32'h0000_0901, 4'b0001, resp);
    expect_read(ADDR_CM_CTRL, 32'h0000_0A01, "CM_CTRL byte 0");
    axi_write(ADDR_CM_CTRL, 32'h0000_0B00, 4'b0010, resp);
    expect_read(ADDR_CM_CTRL, 32'h0000_0B01, "CM_CTRL byte 1");
    axi_write(ADDR_CM_CTRL, 32'h0000_0C00, 4'b1101, resp);
    expect_read(ADDR_CM_CTRL, 32'h0000_0B00, "CM_CTRL bytes 0, 2 and 3");

    // no bytes, and clamps applied to the merged field
    axi_write(lane_address(1, OFFSET_RATIO_NOM), 32'hAABB_CCDD, 4'b0000, resp);
    expect_read(lane_address(1, OFFSET_RATIO_NOM), 32'h5522_7744, "RATIO_NOM no bytes");
    axi_write(lane_address(2, OFFSET_SETPOINT), 32'h0000_0700, 4'b0010, resp);
    expect_read(lane_address(2, OFFSET_SETPOINT), 32'd1792, "SETPOINT byte 1 clamped");
    axi_write(lane_address(2, OFFSET_CTRL), 32'h0015_0000, 4'b0100, resp);
    expect_read(lane_address(2, OFFSET_CTRL), 32'h0009_1100, "LANE_CTRL byte 2 clamped");

    // a write and a read of one register in the same cycle: the read sees the write
    fork
      axi_write(lane_address(5, OFFSET_SETPOINT), 32'd1500, 4'hF, resp);
      axi_read(lane_address(5, OFFSET_SETPOINT), read_data, read_resp);
    join
    if (read_resp !== RESP_OKAY || read_data !== 32'd1500) begin
      fail($sformatf("read beside a write of one register gave %0d, expected 1500", read_data));
    end

    // back-to-back requests
    axi_write_stream();
    axi_read_stream();
    for (int n = 0; n < LANES; n++) begin
      expect_read(lane_address(n, OFFSET_SETPOINT), 32'd600 + 8 * n, "setpoint from back-to-back writes");
    end

    // responses held while bready and rready are low
    s_axi_bready = 1'b0;
    fork
      axi_write(lane_address(7, OFFSET_SETPOINT), 32'd900, 4'hF, resp);
      begin
        repeat (12) @(posedge axi_clk);
        #(DRIVE_DELAY_NS);
        s_axi_bready = 1'b1;
      end
    join
    s_axi_rready = 1'b0;
    fork
      axi_read(lane_address(7, OFFSET_SETPOINT), data, resp);
      begin
        repeat (12) @(posedge axi_clk);
        #(DRIVE_DELAY_NS);
        s_axi_rready = 1'b1;
      end
    join
    if (data !== 32'd900) begin
      fail($sformatf("read with rready held low gave %0d", data));
    end

    // status of running lanes
    enable_lanes(8'b0000_0011, 1'b1);
    wait_running(8'b0000_0011, 800);
    for (int n = 0; n < 2; n++) begin
      for (bit [11:0] offset = OFFSET_STATUS; offset <= OFFSET_SLIPS; offset += 4) begin
        read_register(lane_address(n, offset), data);
      end
    end
    read_register(ADDR_SUMMARY, data);
    if (reads_checked < 100 || writes_checked < 50) begin
      fail($sformatf("only %0d reads and %0d writes checked", reads_checked, writes_checked));
    end
  endtask

  // Writes issued with awvalid and wvalid held high, taking each response as it comes.
  task automatic axi_write_stream();
    int address_count;
    int data_count;
    int answered;
    int waited;
    address_count = 0;
    data_count = 0;
    answered = 0;
    waited = 0;
    axi_enter();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = lane_address(0, OFFSET_SETPOINT);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd600;
    s_axi_wstrb = 4'hF;
    while (answered < LANES && waited < 400) begin
      @(axi_sampled);
      waited++;
      address_count += aw_handshake;
      data_count += w_handshake;
      answered += b_handshake;
      axi_align();
      s_axi_awvalid = address_count < LANES;
      s_axi_awaddr = lane_address(address_count % LANES, OFFSET_SETPOINT);
      s_axi_wvalid = data_count < LANES;
      s_axi_wdata = 32'd600 + 8 * data_count;
    end
    if (answered != LANES) begin
      fail($sformatf("%0d of %0d back-to-back writes answered", answered, LANES));
    end
  endtask

  // Reads issued with arvalid held high, taking each response as it comes.
  task automatic axi_read_stream();
    int issued;
    int answered;
    int waited;
    issued = 0;
    answered = 0;
    waited = 0;
    axi_enter();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = lane_address(0, OFFSET_SETPOINT);
    while (answered < LANES && waited < 400) begin
      @(axi_sampled);
      waited++;
      if (ar_handshake) begin
        issued++;
      end
      if (r_handshake) begin
        answered++;
      end
      axi_align();
      s_axi_arvalid = issued < LANES;
      s_axi_araddr = lane_address(issued % LANES, OFFSET_SETPOINT);
    end
    if (answered != LANES) begin
      fail($sformatf("%0d of %0d back-to-back reads answered", answered, LANES));
    end
  endtask

  // 10. SETTINGS WRITTEN IN RESET
  task automatic test_settings_in_reset();
    watchdog_ns = 7000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = 60.0 * n;
    end
    start_all(1'b0, 8);
    enable_lanes(8'b0000_0011, 1'b1);

    // lane 2 configured while its ADC side is in reset
    wait_adc_edge(2);
    #(0.3);
    set_adc_reset(2, 1'b0);
    write_register(lane_address(2, OFFSET_SETPOINT), 32'd640);
    write_register(lane_address(2, OFFSET_RATIO_NOM), RATIO_NOM_RESET + 32'd40000);
    write_register(lane_address(2, OFFSET_CTRL), lane_ctrl_word(1'b1, 1'b1, 18, 7));
    expect_read(lane_address(2, OFFSET_SETPOINT), 32'd640, "setpoint written in ADC reset");
    wait_core(100);
    if (lanes[2].state != OFF) begin
      fail("lane 2 left OFF with its ADC side in reset");
    end
    wait_adc_edge(2);
    #(0.3);
    set_adc_reset(2, 1'b1);
    wait_running(8'b0000_0100, 600);

    // lanes 4 to 7 and the tracker configured while the core is in reset
    @(posedge axi_clk);
    #(0.05);
    set_core_reset(1'b0);
    write_register(ADDR_CM_CTRL, 32'h0000_0901);
    for (int n = 4; n < LANES; n++) begin
      configure_lane(n, 1'b1, 1'b1, 512 + 128 * (n - 4), RATIO_NOM_RESET - 32'd20000 * n);
    end
    expect_read(lane_address(6, OFFSET_SETPOINT), 32'd768, "setpoint written in core reset");
    @(posedge axi_clk);
    #(0.05);
    set_core_reset(1'b1);
    wait_running(8'b1111_0111, 800);
    wait_core(600);
  endtask

  // RUN SELECTION
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "adc_reset": test_adc_reset();
      "reset_sweep": test_reset_sweep();
      "slip_full": test_slip_full();
      "slip_empty": test_slip_empty();
      "tracker": test_tracker();
      "registers": test_registers();
      "settings_in_reset": test_settings_in_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask
