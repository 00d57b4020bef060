`timescale 1ns / 1ps

module asrc_tb;
  import asrc_tb_pkg::*;

  localparam real ADC_PERIOD_NS = 1.2047;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int HISTORY = 64;
  localparam int START_EDGES = 4;                // outputs are judged once the first resets have acted

  // RUN SETTINGS
  string test_name;
  int seed;
  real core_period_ns;
  real watchdog_ns;
  longint unsigned random_state;

  // CLOCKS
  logic core_clk;
  logic axi_clk;
  logic [LANES-1:0] adc_clk;
  real adc_ppm [LANES];
  real adc_phase_ns [LANES];
  longint adc_edges [LANES];
  real adc_edge_time [LANES];
  real adc_last_edge_ns [LANES];
  longint core_cycle;
  bit clocks_running;

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;
  logic [LANES-1:0] adc_rst_n;

  // ADC AND EQUALIZER PORTS
  logic [191:0] adc_data [LANES];
  longint adc_port_beat [LANES];
  logic [119:0] eq_data [LANES];
  logic [LANES-1:0] eq_valid;

  // AXI4-LITE
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // TEST PORTS
  logic [33:0] scan_out;

  asrc dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .adc0_clk(adc_clk[0]),
    .adc0_rst_n(adc_rst_n[0]),
    .adc0_data(adc_data[0]),
    .adc1_clk(adc_clk[1]),
    .adc1_rst_n(adc_rst_n[1]),
    .adc1_data(adc_data[1]),
    .adc2_clk(adc_clk[2]),
    .adc2_rst_n(adc_rst_n[2]),
    .adc2_data(adc_data[2]),
    .adc3_clk(adc_clk[3]),
    .adc3_rst_n(adc_rst_n[3]),
    .adc3_data(adc_data[3]),
    .adc4_clk(adc_clk[4]),
    .adc4_rst_n(adc_rst_n[4]),
    .adc4_data(adc_data[4]),
    .adc5_clk(adc_clk[5]),
    .adc5_rst_n(adc_rst_n[5]),
    .adc5_data(adc_data[5]),
    .adc6_clk(adc_clk[6]),
    .adc6_rst_n(adc_rst_n[6]),
    .adc6_data(adc_data[6]),
    .adc7_clk(adc_clk[7]),
    .adc7_rst_n(adc_rst_n[7]),
    .adc7_data(adc_data[7]),
    .eq0_data(eq_data[0]),
    .eq0_valid(eq_valid[0]),
    .eq1_data(eq_data[1]),
    .eq1_valid(eq_valid[1]),
    .eq2_data(eq_data[2]),
    .eq2_valid(eq_valid[2]),
    .eq3_data(eq_data[3]),
    .eq3_valid(eq_valid[3]),
    .eq4_data(eq_data[4]),
    .eq4_valid(eq_valid[4]),
    .eq5_data(eq_data[5]),
    .eq5_valid(eq_valid[5]),
    .eq6_data(eq_data[6]),
    .eq6_valid(eq_valid[6]),
    .eq7_data(eq_data[7]),
    .eq7_valid(eq_valid[7]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(34'd0),
    .scan_out(scan_out)
  );

  // COEFFICIENT TABLE
  // The specification's table comes from the generated ROM, one lookup per phase.
  logic [8*TAPS-1:0] coefficient_word [PHASES];

  for (genvar p = 0; p < PHASES; p++) begin : g_coefficient
    asrc_coeff_rom u_coefficient (
      .phase(5'(p)),
      .coeff(coefficient_word[p])
    );
  end

  // The ROM is built with its default TAPS, which is the lane's.
  function automatic void load_coefficients();
    int total;
    for (int p = 0; p < PHASES; p++) begin
      total = 0;
      for (int t = 0; t < TAPS; t++) begin
        coefficient[p][t] = int'($signed(coefficient_word[p][8 * t +: 8]));
        total += coefficient[p][t];
      end
      if (total != 64) begin
        fail($sformatf("coefficients of phase %0d sum to %0d", p, total));
      end
    end
  endfunction

  // MODELS
  lane_model lanes [LANES];
  tracker_model tracker;
  bank_model bank;
  bank_model bank_register;
  lane_config_t channel_config [LANES];
  bit models_running;

  typedef struct {
    longint update_edge;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
  } bank_write_t;

  bank_write_t bank_writes [$];
  bit bank_reset_next_edge;

  // RESULTS
  int failures;
  longint valid_beats [LANES];
  longint window_beats [LANES];
  bit measuring;

  // FAILURE AND PASS
  function automatic void fail(string message);
    if (failures == 0) begin
      $display("BENCH FAIL %s (test %s, %0t)", message, test_name, $realtime);
    end
    failures++;
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      check_models();
    end
    if (failures != 0) begin
      $error("test %s failed", test_name);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic stop_on_failure();
    if (failures != 0) begin
      $error("test %s failed", test_name);
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  // A private generator keeps runs repeatable in every simulator.
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CORE AND AXI CLOCKS
  // Edges come from the edge count, so rounding to 1 ps never accumulates.
  function automatic real core_edge_ns(longint edge_number);
    return real'($rtoi(edge_number * core_period_ns * 500.0 + 0.5)) / 1000.0;
  endfunction

  initial begin
    longint edge_number;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    core_cycle = 0;
    wait (clocks_running);
    edge_number = 0;
    forever begin
      edge_number++;
      #(core_edge_ns(edge_number) - $realtime);
      if (edge_number % 2 == 1) begin
        core_cycle++;
        core_clk = 1'b1;
        if (core_cycle % 2 == 1) begin
          axi_clk = 1'b1;
        end else begin
          axi_clk = 1'b0;
        end
      end else begin
        core_clk = 1'b0;
      end
    end
  end

  // ADC CLOCKS
  // An ADC edge that would land on a core edge moves by 1 ps, so no sampling order is left to the simulator.
  function automatic real adc_edge_ns(int lane, longint edge_number);
    real half_ps;
    real target_ps;
    longint rounded_ps;
    longint core_edge_number;
    longint core_ps;
    half_ps = ADC_PERIOD_NS * 500.0 / (1.0 + adc_ppm[lane] * 1.0e-6);
    target_ps = adc_phase_ns[lane] * 1000.0 + edge_number * half_ps;
    rounded_ps = $rtoi(target_ps + 0.5);
    core_edge_number = $rtoi(rounded_ps / (core_period_ns * 500.0) + 0.5);
    core_ps = $rtoi(core_edge_number * core_period_ns * 500.0 + 0.5);
    if (rounded_ps == core_ps) begin
      rounded_ps++;
    end
    return real'(rounded_ps) / 1000.0;
  endfunction

  for (genvar n = 0; n < LANES; n++) begin : g_adc
    initial begin
      longint edge_number;
      adc_clk[n] = 1'b0;
      adc_edges[n] = 0;
      adc_port_beat[n] = 0;
      adc_data[n] = beat_value(n, 0);
      wait (clocks_running);
      edge_number = 0;
      forever begin
        adc_edge_time[n] = adc_edge_ns(n, edge_number);
        #(adc_edge_time[n] - $realtime);
        if (edge_number % 2 == 0) begin
          adc_clk[n] = 1'b1;
        end else begin
          adc_clk[n] = 1'b0;
          adc_port_beat[n]++;
          adc_data[n] = beat_value(n, adc_port_beat[n]);
        end
        edge_number++;
      end
    end

    // write side model and the read-write check
    always @(posedge adc_clk[n]) begin
      string message;
      adc_edges[n]++;
      adc_last_edge_ns[n] = $realtime;
      if (models_running) begin
        if (lanes[n].write_hits_read_rows(message)) begin
          fail(message);
        end
        lanes[n].adc_edge(adc_data[n], adc_port_beat[n]);
      end
    end
  end

  // WATCHDOG
  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    $error("watchdog");
    $finish;
  end

  // CORE EDGE OF THE MODELS
  int shift_history [HISTORY];

  typedef struct {
    bit [11:0] address;
    bit [1:0] resp;
    bit [31:0] data;
    bit exact;
    bit idle;
    bit captured;
    longint handshake_edge;
    bit [31:0] status_seen [$];
  } read_expect_t;

  read_expect_t read_expect [$];

  function automatic bit [31:0] status_word(bit [11:0] address);
    int lane;
    bit [11:0] offset;
    bit [31:0] word;
    if (address == ADDR_CM_CORR) begin
      return 32'(tracker.port);
    end
    if (address == ADDR_SUMMARY) begin
      word = '0;
      foreach (lanes[n]) begin
        word[n] = lanes[n].state == RUN;
        word[8 + n] = lanes[n].locked;
        word[16 + n] = lanes[n].adc_seen_in_reset();
      end
      return word;
    end
    lane = (address - ADDR_LANE_BASE) / LANE_STRIDE;
    offset = (address - ADDR_LANE_BASE) % LANE_STRIDE;
    case (offset)
      OFFSET_STATUS: return {3'b000, 13'(lanes[lane].occupancy), 13'd0, lanes[lane].adc_seen_in_reset(),
                             lanes[lane].locked, lanes[lane].state == RUN};
      OFFSET_RATIO: return lanes[lane].ratio;
      OFFSET_INTEGRAL: return 32'(lanes[lane].integral);
      default: return 32'(lanes[lane].slips);
    endcase
  endfunction

  // Reads take their value on a fixed edge after the handshake, or any edge up to the response when the
  // slave was busy.
  function automatic void capture_reads();
    bit [31:0] value;
    foreach (read_expect[k]) begin
      if (read_expect[k].exact) begin
        continue;
      end
      if (read_expect[k].address == ADDR_CM_CORR) begin
        value = status_word(ADDR_CM_CORR);
        if (!read_expect[k].idle || core_cycle == read_expect[k].handshake_edge + SETTING_READ_EDGE) begin
          read_expect[k].status_seen.push_back(value);
        end
      end else begin
        value = status_word(read_expect[k].address);
        if (!read_expect[k].idle || core_cycle == read_expect[k].handshake_edge + STATUS_READ_EDGE) begin
          read_expect[k].status_seen.push_back(value);
        end
      end
    end
  endfunction

  function automatic void model_core_edge();
    int integ [LANES];
    bit eligible [LANES];
    int corr_at_lane;
    lane_config_t config_at_lane [LANES];
    bank_write_t write;

    foreach (lanes[n]) begin
      integ[n] = lanes[n].integral;
      eligible[n] = lanes[n].eligible();
    end
    corr_at_lane = tracker.port;

    // lanes, tracker, then the bank and channel registers
    foreach (lanes[n]) begin
      lanes[n].core_edge(lanes[n].wr_gray);
      lanes[n].lane_config = channel_config[n];
      lanes[n].cm_corr = corr_at_lane;
      if (lanes[n].failure != "") begin
        fail(lanes[n].failure);
        lanes[n].failure = "";
      end
    end
    tracker.core_edge(core_cycle, bank_register.cm_enable,
                      shift_history[(core_cycle - TRACKER_UPDATE + TRACKER_SHIFT_EDGE) % HISTORY], integ, eligible);
    foreach (lanes[n]) begin
      channel_config[n] = bank_register.lane_config[n];
    end
    if (bank_reset_next_edge) begin
      bank_register.reset();
      bank_writes.delete();
      bank_reset_next_edge = 1'b0;
    end
    while (bank_writes.size() != 0 && bank_writes[0].update_edge == core_cycle) begin
      write = bank_writes.pop_front();
      bank_register.write(write.address, write.data, write.strobe);
    end
    shift_history[core_cycle % HISTORY] = bank_register.cm_shift;
    capture_reads();
  endfunction

  always @(posedge core_clk) begin
    if (models_running) begin
      model_core_edge();
    end
  end

  // OUTPUT SCOREBOARD
  // Outputs are sampled in the middle of the core cycle, after every register has settled.
  function automatic void check_output(int n);
    beat_record beat;
    longint latency;
    if (eq_valid[n] === 1'b1) begin
      if (lanes[n].issued.size() == 0) begin
        fail($sformatf("lane %0d valid output %0d with no beat issued by the model", n, valid_beats[n]));
        return;
      end
      beat = lanes[n].issued.pop_front();
      latency = core_cycle - beat.cycle;
      if (latency != OUTPUT_LATENCY) begin
        fail($sformatf("lane %0d beat %0d came out %0d edges after its issue edge, expected %0d", n, beat.number,
                       latency, OUTPUT_LATENCY));
      end
      if (eq_data[n] !== beat.data) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (eq_data[n][6 * j +: 6] !== beat.data[6 * j +: 6]) begin
            // +diagnose looks for the rows that the output would match
            if (failures == 0 && $test$plusargs("diagnose")) begin
              for (int shift = -3; shift <= 3; shift++) begin
                for (int first = -3; first <= 3; first++) begin
                  if (lanes[n].beat_data_at(beat.row + shift, beat.row + first) === eq_data[n]) begin
                    $display("lane %0d output matches row %0d with start row %0d", n, beat.row + shift,
                             beat.row + first);
                  end
                end
              end
            end
            fail($sformatf("lane %0d beat %0d slot %0d expected %0d got %0d (row %0d, A 0x%08h, R27 0x%07h)", n,
                           beat.number, j, $signed(beat.data[6 * j +: 6]), $signed(eq_data[n][6 * j +: 6]),
                           beat.row, beat.accumulator, beat.step_ratio));
            break;
          end
        end
      end
      valid_beats[n]++;
      if (measuring) begin
        window_beats[n]++;
      end
    end else if (eq_valid[n] !== 1'b0) begin
      fail($sformatf("lane %0d eq_valid is %b", n, eq_valid[n]));
    end else if (eq_data[n] !== '0) begin
      fail($sformatf("lane %0d eq_data 0x%030h while eq_valid is low", n, eq_data[n]));
    end
    if (lanes[n].issued.size() != 0 && core_cycle - lanes[n].issued[0].cycle > OUTPUT_LATENCY) begin
      fail($sformatf("lane %0d beat %0d issued in cycle %0d never came out", n, lanes[n].issued[0].number,
                     lanes[n].issued[0].cycle));
    end
  endfunction

  longint core_reset_cycle;
  bit flush_after_sample;

  // The core reset drops every beat still inside the lanes' pipelines, but the output register keeps
  // its word until the next core edge.
  always @(negedge core_clk) begin
    if (models_running && core_cycle > START_EDGES) begin
      foreach (lanes[n]) begin
        check_output(n);
        if (flush_after_sample) begin
          lanes[n].issued.delete();
        end
      end
      flush_after_sample = 1'b0;
      if (core_rst_n === 1'b0 && core_cycle > core_reset_cycle && eq_valid !== '0) begin
        fail($sformatf("eq_valid 0x%02h while core_rst_n is low", eq_valid));
      end
    end
  end

  // AXI MONITOR
  // Handshakes are sampled in the core cycle before each axi_clk edge and take effect at that edge.
  event axi_sampled;
  bit aw_handshake;
  bit w_handshake;
  bit b_handshake;
  bit ar_handshake;
  bit r_handshake;
  bit [1:0] sampled_bresp;
  bit [1:0] sampled_rresp;
  bit [31:0] sampled_rdata;
  bit write_address_held;
  bit write_data_held;
  bit [11:0] held_address;
  bit [31:0] held_data;
  bit [3:0] held_strobe;
  bit previous_bvalid;
  bit previous_rvalid;
  bit [1:0] previous_bresp;
  bit [1:0] previous_rresp;
  bit [31:0] previous_rdata;

  bit [1:0] write_expect [$];
  longint reads_checked;
  longint writes_checked;

  function automatic void axi_sample();
    read_expect_t expect_read;
    bit [1:0] expect_write;
    bit slave_busy;

    aw_handshake = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_handshake = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    b_handshake = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    ar_handshake = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    r_handshake = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
    sampled_bresp = s_axi_bresp;
    sampled_rresp = s_axi_rresp;
    sampled_rdata = s_axi_rdata;

    // no transfer while the slave is in reset; the bank takes its reset values at the coming edge
    if (axi_rst_n === 1'b0) begin
      bank.reset();
      bank_reset_next_edge = 1'b1;
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
          s_axi_rvalid !== 1'b0) begin
        fail($sformatf("AXI ready or valid high while axi_rst_n is low (aw %b w %b ar %b b %b r %b)", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("AXI ready or valid unknown after reset");
    end

    // responses stay put until taken
    if (previous_bvalid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
      fail("s_axi_bvalid or s_axi_bresp changed before s_axi_bready");
    end
    if (previous_rvalid && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp ||
                            s_axi_rdata !== previous_rdata)) begin
      fail("s_axi_rvalid, s_axi_rresp or s_axi_rdata changed before s_axi_rready");
    end
    previous_bvalid = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    previous_rvalid = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    previous_bresp = s_axi_bresp;
    previous_rresp = s_axi_rresp;
    previous_rdata = s_axi_rdata;

    // responses in request order
    if (b_handshake) begin
      if (write_expect.size() == 0) begin
        fail("write response with no write outstanding");
      end else begin
        expect_write = write_expect.pop_front();
        writes_checked++;
        if (s_axi_bresp !== expect_write) begin
          fail($sformatf("write response %b, expected %b", s_axi_bresp, expect_write));
        end
      end
    end
    if (r_handshake) begin
      if (read_expect.size() == 0) begin
        fail("read response with no read outstanding");
      end else begin
        expect_read = read_expect.pop_front();
        reads_checked++;
        if (s_axi_rresp !== expect_read.resp) begin
          fail($sformatf("read of 0x%03h answered %b, expected %b", expect_read.address, s_axi_rresp,
                         expect_read.resp));
        end else if (expect_read.exact) begin
          if (s_axi_rdata !== expect_read.data && (expect_read.idle || !bank_model::is_setting(expect_read.address) ||
                                                   s_axi_rdata !== bank.setting_word(expect_read.address))) begin
            fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", expect_read.address, s_axi_rdata,
                           expect_read.data));
          end
        end else if (models_running) begin
          if (expect_read.status_seen.size() == 0) begin
            fail($sformatf("status read of 0x%03h answered before its value was taken", expect_read.address));
          end else if (expect_read.idle && s_axi_rdata !== expect_read.status_seen[0]) begin
            fail($sformatf("status read of 0x%03h returned 0x%08h, expected 0x%08h", expect_read.address, s_axi_rdata,
                           expect_read.status_seen[0]));
          end else if (!expect_read.idle && !(s_axi_rdata inside {expect_read.status_seen})) begin
            fail($sformatf("status read of 0x%03h returned 0x%08h, which the model never held",
                           expect_read.address, s_axi_rdata));
          end
        end
      end
    end

    // requests: a write is complete once address and data are both in, and goes ahead of a read
    slave_busy = read_expect.size() != 0 || write_expect.size() != 0 || write_address_held || write_data_held ||
                 aw_handshake || w_handshake;
    if (aw_handshake) begin
      write_address_held = 1'b1;
      held_address = s_axi_awaddr;
    end
    if (w_handshake) begin
      write_data_held = 1'b1;
      held_data = s_axi_wdata;
      held_strobe = s_axi_wstrb;
    end
    if (write_address_held && write_data_held) begin
      write_address_held = 1'b0;
      write_data_held = 1'b0;
      write_expect.push_back(bank_model::is_mapped(held_address) ? RESP_OKAY : RESP_SLVERR);
      bank.write(held_address, held_data, held_strobe);
      bank_writes.push_back('{core_cycle + 1 + BANK_WRITE_LATENCY, held_address, held_data, held_strobe});
    end
    if (ar_handshake) begin
      expect_read.idle = !slave_busy;
      expect_read.address = s_axi_araddr;
      expect_read.handshake_edge = core_cycle + 1;
      expect_read.status_seen.delete();
      expect_read.exact = 1'b1;
      expect_read.data = '0;
      expect_read.resp = RESP_OKAY;
      if (!bank_model::is_mapped(s_axi_araddr)) begin
        expect_read.resp = RESP_SLVERR;
      end else if (s_axi_araddr == ADDR_ID) begin
        expect_read.data = ID_VALUE;
      end else if (bank_model::is_setting(s_axi_araddr)) begin
        expect_read.data = bank.setting_word(s_axi_araddr);
      end else begin
        expect_read.exact = 1'b0;
      end
      read_expect.push_back(expect_read);
    end
  endfunction

  always @(negedge core_clk) begin
    if (axi_clk === 1'b0 && clocks_running && core_cycle > START_EDGES) begin
      axi_sample();
      ->axi_sampled;
    end
  end

  // AXI DRIVER
  // Requests change only early in the first core cycle of an axi_clk cycle, well before the monitor samples.
  real axi_edge_ns;

  always @(posedge axi_clk) begin
    axi_edge_ns = $realtime;
  end

  task automatic axi_align();
    @(posedge axi_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic axi_enter();
    if (axi_clk !== 1'b1 || $realtime - axi_edge_ns < 0.02 || $realtime - axi_edge_ns > 0.3) begin
      axi_align();
    end
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] resp);
    bit address_done;
    bit data_done;
    int waited;
    axi_enter();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(axi_sampled);
      address_done |= aw_handshake;
      data_done |= w_handshake;
      axi_align();
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      waited++;
      if (waited > 200 || axi_rst_n !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        resp = 2'bxx;
        if (axi_rst_n === 1'b1) begin
          fail($sformatf("write to 0x%03h never accepted", address));
        end
        return;
      end
    end
    waited = 0;
    do begin
      @(axi_sampled);
      waited++;
      if (waited > 200 || axi_rst_n !== 1'b1) begin
        resp = 2'bxx;
        if (axi_rst_n === 1'b1) begin
          fail($sformatf("write to 0x%03h never answered", address));
        end
        axi_align();
        return;
      end
    end while (!b_handshake);
    resp = sampled_bresp;
    axi_align();
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
    int waited;
    axi_enter();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      @(axi_sampled);
      waited++;
      if (waited > 200 || axi_rst_n !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        resp = 2'bxx;
        data = 'x;
        if (axi_rst_n === 1'b1) begin
          fail($sformatf("read of 0x%03h never accepted", address));
        end
        axi_align();
        return;
      end
    end while (!ar_handshake);
    axi_align();
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      @(axi_sampled);
      waited++;
      if (waited > 200 || axi_rst_n !== 1'b1) begin
        resp = 2'bxx;
        data = 'x;
        if (axi_rst_n === 1'b1) begin
          fail($sformatf("read of 0x%03h never answered", address));
        end
        axi_align();
        return;
      end
    end while (!r_handshake);
    data = sampled_rdata;
    resp = sampled_rresp;
    axi_align();
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [1:0] resp;
    axi_write(address, data, 4'hF, resp);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(address, data, resp);
  endtask

  function automatic bit [11:0] lane_address(int lane, bit [11:0] offset);
    return ADDR_LANE_BASE + 12'(lane) * LANE_STRIDE + offset;
  endfunction

  function automatic bit [31:0] lane_ctrl_word(bit enable, bit loop_enable, int kp, int ki);
    return {11'd0, 5'(ki), 3'd0, 5'(kp), 6'd0, loop_enable, enable};
  endfunction

  // RESET DRIVERS
  // Pins change in the middle of a cycle, away from every edge that samples them.
  // Rising edges lie at odd multiples of half a period and falling edges at whole periods. Keep clear of both.
  // The time is copied first, because Verilator truncates $realtime to whole units inside a product.
  function automatic bit near_core_edge();
    real now_ns;
    real half_position;
    now_ns = $realtime;
    half_position = 2.0 * now_ns / core_period_ns;
    half_position = half_position - $floor(half_position);
    return half_position < 0.1 || half_position > 0.9;
  endfunction

  task automatic set_core_reset(bit value);
    core_rst_n = value;
    if (value == 1'b0) begin
      core_reset_cycle = core_cycle;
      foreach (lanes[n]) begin
        lanes[n].core_reset_asserted();
      end
      flush_after_sample = 1'b1;
      tracker.reset_asserted();
    end else begin
      foreach (lanes[n]) begin
        lanes[n].core_reset_released();
      end
      tracker.reset_released();
    end
  endtask

  task automatic set_axi_reset(bit value);
    axi_rst_n = value;
    if (value == 1'b0) begin
      write_expect.delete();
      read_expect.delete();
      write_address_held = 1'b0;
      write_data_held = 1'b0;
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end
  endtask

  task automatic set_adc_reset(int n, bit value);
    while (near_core_edge()) begin
      #(0.04);
    end
    adc_rst_n[n] = value;
    if (value == 1'b0) begin
      lanes[n].adc_reset_asserted();
    end else begin
      lanes[n].adc_reset_released();
    end
  endtask

  // Core and AXI resets change just after an axi_clk edge, so a request driven next meets the first edge after.
  task automatic pulse_core_reset(int cycles);
    @(posedge axi_clk);
    #(0.05);
    set_core_reset(1'b0);
    #(cycles * core_period_ns);
    set_core_reset(1'b1);
  endtask

  task automatic pulse_axi_reset(int cycles);
    @(posedge axi_clk);
    #(0.05);
    set_axi_reset(1'b0);
    #(cycles * 2 * core_period_ns);
    set_axi_reset(1'b1);
  endtask

  task automatic pulse_adc_reset(int n, int cycles, real offset_ns);
    real period_ns;
    period_ns = ADC_PERIOD_NS / (1.0 + adc_ppm[n] * 1.0e-6);
    wait_adc_edge(n);
    #(offset_ns);
    set_adc_reset(n, 1'b0);
    #(cycles * period_ns);
    set_adc_reset(n, 1'b1);
  endtask

  task automatic wait_adc_edge(int n);
    longint edges;
    edges = adc_edges[n];
    wait (adc_edges[n] != edges);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // SET-UP
  // The ROM outputs are read after time zero, since their assignments may settle after this process starts.
  // The clocks run from absolute edge times, so the wait moves no edge.
  task automatic start_clocks();
    #(DRIVE_DELAY_NS);
    foreach (lanes[n]) begin
      lanes[n] = new(n);
      lanes[n].adc_reset_asserted();
      lanes[n].core_reset_asserted();
      channel_config[n] = lane_config_reset();
      valid_beats[n] = 0;
      window_beats[n] = 0;
    end
    tracker = new();
    tracker.reset_asserted();
    bank = new();
    bank_register = new();
    foreach (shift_history[k]) begin
      shift_history[k] = 8;
    end
    load_coefficients();
    models_running = 1'b1;
    clocks_running = 1'b1;
  endtask

  task automatic release_resets();
    wait_core(24);
    for (int n = 0; n < LANES; n++) begin
      wait_adc_edge(n);
      #(0.3);
      set_adc_reset(n, 1'b1);
    end
    @(posedge axi_clk);
    #(0.05);
    set_axi_reset(1'b1);
    set_core_reset(1'b1);
    wait_core(8);
    axi_align();
  endtask

  task automatic configure_lane(int n, bit enable, bit loop_enable, int setpoint, bit [31:0] ratio_nom);
    write_register(lane_address(n, OFFSET_SETPOINT), 32'(setpoint));
    write_register(lane_address(n, OFFSET_RATIO_NOM), ratio_nom);
    write_register(lane_address(n, OFFSET_CTRL), lane_ctrl_word(enable, loop_enable, 19, 9));
  endtask

  task automatic enable_lanes(bit [LANES-1:0] mask, bit loop_enable);
    for (int n = 0; n < LANES; n++) begin
      if (mask[n]) begin
        write_register(lane_address(n, OFFSET_CTRL), lane_ctrl_word(1'b1, loop_enable, 19, 9));
      end
    end
  endtask

  task automatic wait_locked(bit [LANES-1:0] mask, int cycle_limit);
    bit all_locked;
    for (int k = 0; k < cycle_limit; k++) begin
      all_locked = 1'b1;
      foreach (lanes[n]) begin
        if (mask[n] && !lanes[n].locked) begin
          all_locked = 1'b0;
        end
      end
      if (all_locked) begin
        return;
      end
      wait_core(1);
    end
    fail($sformatf("lanes 0x%02h not locked after %0d cycles", mask, cycle_limit));
  endtask

  function automatic void check_models();
    foreach (lanes[n]) begin
      if (lanes[n].issued.size() != 0 && core_cycle - lanes[n].issued[0].cycle > OUTPUT_LATENCY) begin
        fail($sformatf("lane %0d has %0d beats that never came out", n, lanes[n].issued.size()));
      end
    end
    if (write_expect.size() != 0 || read_expect.size() != 0) begin
      fail("AXI responses outstanding at the end of the run");
    end
  endfunction

  // RUNS
  `include "asrc_tb_tests.svh"

  initial begin
    clocks_running = 1'b0;
    models_running = 1'b0;
    failures = 0;
    measuring = 1'b0;
    core_reset_cycle = 0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    adc_rst_n = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.74074;
    end
    random_state = 64'h2545_F491_4F6C_DD1D ^ longint'(seed);
    void'(random_word());
    watchdog_ns = 20000.0;
    foreach (adc_ppm[n]) begin
      adc_ppm[n] = 0.0;
      adc_phase_ns[n] = 0.13 + 0.137 * n;
    end
    run_test();
  end

endmodule
