package asrc_tb_pkg;

  // SIZES AND FORMATS
  localparam int LANES = 8;
  localparam int TAPS = 6;
  localparam int FIRST_TAP = -((TAPS - 1) / 2);
  localparam int SLOTS = 20;
  localparam int ROW_SAMPLES = 32;
  localparam int PHASES = 32;

  // LOOP CONSTANTS
  localparam longint RATIO_MIN = 64'h7943_5E60;
  localparam longint RATIO_MAX = 64'h86BC_A1AE;
  localparam bit [31:0] RATIO_NOM_RESET = 32'h7DED_097B;
  localparam int INTEGRAL_MAX = (1 << 27) - 1;
  localparam int INTEGRAL_MIN = -(1 << 27);
  localparam int EMPTY_ROWS = 4;
  localparam int FULL_ROWS = 60;
  localparam int PRIME_CYCLES = 4;
  localparam int LOCK_CYCLES = 1024;
  localparam int LOCK_ERROR = 64;
  localparam int SLIP_COUNT_MAX = 65535;
  localparam int TRACKER_INTERVAL = 64;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CM_CTRL = 12'h004;
  localparam bit [11:0] ADDR_CM_CORR = 12'h008;
  localparam bit [11:0] ADDR_SUMMARY = 12'h00C;
  localparam bit [11:0] ADDR_LANE_BASE = 12'h100;
  localparam bit [11:0] LANE_STRIDE = 12'h020;
  localparam bit [11:0] OFFSET_CTRL = 12'h000;
  localparam bit [11:0] OFFSET_SETPOINT = 12'h004;
  localparam bit [11:0] OFFSET_RATIO_NOM = 12'h008;
  localparam bit [11:0] OFFSET_STATUS = 12'h00C;
  localparam bit [11:0] OFFSET_RATIO = 12'h010;
  localparam bit [11:0] OFFSET_INTEGRAL = 12'h014;
  localparam bit [11:0] OFFSET_SLIPS = 12'h018;
  localparam bit [31:0] ID_VALUE = 32'h4153_5243;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // LATENCIES
  // In rising edges of the clock named, as the interface document's Latencies table gives them.
  localparam int ADC_RESET_STAGES = 2;         // adcN_rst_n release to the write side's release (adc_clk)
  localparam int CORE_RESET_STAGES = 2;        // core_rst_n release to the read side's release
  localparam int ADC_STATE_STAGES = 2;         // adcN_rst_n release to sts_adc_reset low
  localparam int ADC_RESTART_CYCLES = 4;       // sts_adc_reset low to go high
  localparam int OUTPUT_LATENCY = 7;           // issue edge to the last edge before eqN_valid is sampled high
  localparam int BANK_WRITE_LATENCY = 12;      // last write handshake edge to the bank register
  localparam int CHANNEL_STAGES = 2;           // bank register to the lane's cfg register
  localparam int STATUS_READ_EDGE = 8;         // read handshake edge to the lane status it returns
  localparam int SETTING_READ_EDGE = 10;       // read handshake edge to the settings and cm_corr it returns
  localparam int TRACKER_UPDATE = 20;          // sample edge to the tracker's new cm_corr
  localparam int TRACKER_SHIFT_EDGE = 17;      // cm_shift as the bank held it after edge s + 17

  typedef enum int {OFF, WAIT, PRIME, RUN} lane_state_t;

  // coefficient table, filled by the testbench from its own asrc_coeff_rom instances
  int coefficient [PHASES][TAPS];

  // SAMPLE STREAM
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned mixed;
    mixed = value + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int raw_sample(int lane, longint index);
    longint unsigned hash;
    hash = mix64(longint'(index) ^ (longint'(lane + 1) << 56));
    return int'(hash[37:32]) - 32;
  endfunction

  // Even lanes see full-scale noise, odd lanes a band-limited stream.
  function automatic int sample_value(int lane, longint index);
    if (lane % 2 == 0) begin
      return raw_sample(lane, index);
    end
    return (raw_sample(lane, index - 1) + 2 * raw_sample(lane, index) + raw_sample(lane, index + 1)) >>> 2;
  endfunction

  function automatic logic [191:0] beat_value(int lane, longint beat);
    logic [191:0] data;
    for (int k = 0; k < ROW_SAMPLES; k++) begin
      data[6 * k +: 6] = 6'(sample_value(lane, beat * ROW_SAMPLES + k));
    end
    return data;
  endfunction

  // ARITHMETIC FUNCTIONS
  function automatic bit [6:0] gray_of(bit [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic bit [6:0] binary_of(bit [6:0] gray);
    bit [6:0] binary;
    binary[6] = gray[6];
    for (int b = 5; b >= 0; b--) begin
      binary[b] = binary[b + 1] ^ gray[b];
    end
    return binary;
  endfunction

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int clamp_field(int value, int low, int high);
    return int'(saturate(value, low, high));
  endfunction

  function automatic int recip(int count);
    return ((1 << 16) / count + 1) >> 1;
  endfunction

  // ISSUED BEAT
  class beat_record;
    int lane;
    longint number;
    longint cycle;
    longint row;
    bit [31:0] accumulator;
    bit [27:0] step_ratio;
    logic [119:0] data;
    longint first_position;                  // in units of 2^-27 sample
    longint last_position;
  endclass

  // SETTINGS OF ONE LANE
  typedef struct {
    bit enable;
    bit loop_enable;
    int kp;
    int ki;
    int setpoint;
    bit [31:0] ratio_nom;
  } lane_config_t;

  function automatic lane_config_t lane_config_reset();
    lane_config_t config_value;
    config_value.enable = 1'b0;
    config_value.loop_enable = 1'b1;
    config_value.kp = 19;
    config_value.ki = 9;
    config_value.setpoint = 1024;
    config_value.ratio_nom = RATIO_NOM_RESET;
    return config_value;
  endfunction

  // REGISTER BANK MIRROR
  class bank_model;
    bit cm_enable;
    int cm_shift;
    lane_config_t lane_config [LANES];

    function new();
      reset();
    endfunction

    function void reset();
      cm_enable = 1'b0;
      cm_shift = 8;
      foreach (lane_config[n]) begin
        lane_config[n] = lane_config_reset();
      end
    endfunction

    static function bit is_mapped(bit [11:0] address);
      int lane;
      bit [11:0] offset;
      if (address[1:0] != 2'b00) begin
        return 1'b0;
      end
      if (address <= ADDR_SUMMARY) begin
        return 1'b1;
      end
      if (address < ADDR_LANE_BASE || address >= ADDR_LANE_BASE + LANES * LANE_STRIDE) begin
        return 1'b0;
      end
      offset = (address - ADDR_LANE_BASE) % LANE_STRIDE;
      return offset <= OFFSET_SLIPS;
    endfunction

    static function bit is_setting(bit [11:0] address);
      bit [11:0] offset;
      if (!is_mapped(address)) begin
        return 1'b0;
      end
      if (address == ADDR_CM_CTRL) begin
        return 1'b1;
      end
      if (address < ADDR_LANE_BASE) begin
        return 1'b0;
      end
      offset = (address - ADDR_LANE_BASE) % LANE_STRIDE;
      return offset <= OFFSET_RATIO_NOM;
    endfunction

    // value of a setting register as it reads back
    function bit [31:0] setting_word(bit [11:0] address);
      int lane;
      bit [11:0] offset;
      bit [31:0] word;
      word = '0;
      if (address == ADDR_CM_CTRL) begin
        word[0] = cm_enable;
        word[11:8] = 4'(cm_shift);
        return word;
      end
      lane = (address - ADDR_LANE_BASE) / LANE_STRIDE;
      offset = (address - ADDR_LANE_BASE) % LANE_STRIDE;
      case (offset)
        OFFSET_CTRL: begin
          word[0] = lane_config[lane].enable;
          word[1] = lane_config[lane].loop_enable;
          word[12:8] = 5'(lane_config[lane].kp);
          word[20:16] = 5'(lane_config[lane].ki);
        end
        OFFSET_SETPOINT: word[10:0] = 11'(lane_config[lane].setpoint);
        OFFSET_RATIO_NOM: word = lane_config[lane].ratio_nom;
        default: word = '0;
      endcase
      return word;
    endfunction

    // Byte lanes merge into the stored word first; clamps then apply to the merged field.
    function void write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] merged;
      int lane;
      bit [11:0] offset;
      if (!is_setting(address)) begin
        return;
      end
      merged = setting_word(address);
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          merged[8 * b +: 8] = data[8 * b +: 8];
        end
      end
      if (address == ADDR_CM_CTRL) begin
        cm_enable = merged[0];
        cm_shift = clamp_field(int'(merged[11:8]), 7, 12);
        return;
      end
      lane = (address - ADDR_LANE_BASE) / LANE_STRIDE;
      offset = (address - ADDR_LANE_BASE) % LANE_STRIDE;
      case (offset)
        OFFSET_CTRL: begin
          lane_config[lane].enable = merged[0];
          lane_config[lane].loop_enable = merged[1];
          lane_config[lane].kp = clamp_field(int'(merged[12:8]), 17, 21);
          lane_config[lane].ki = clamp_field(int'(merged[20:16]), 4, 9);
        end
        OFFSET_SETPOINT: lane_config[lane].setpoint = clamp_field(int'(merged[10:0]), 256, 1792);
        OFFSET_RATIO_NOM: lane_config[lane].ratio_nom = merged;
        default: ;
      endcase
    endfunction
  endclass

  // LANE MODEL
  class lane_model;
    int lane;
    longint cycle;

    // write side, adc_clk
    bit [ADC_RESET_STAGES-1:0] write_reset_sync;
    logic [191:0] capture_data;
    logic [191:0] din_data;
    longint capture_beat;
    longint din_beat;
    bit [6:0] wr_ptr;
    bit [6:0] wr_gray;
    logic [191:0] row_data [128];
    longint row_beat [128];
    longint writes;                          // since the write side's release
    bit adc_pin_low;

    // core side synchronizers
    bit [CORE_RESET_STAGES-1:0] core_reset_sync;
    bit [ADC_STATE_STAGES-1:0] adc_state_sync;
    int adc_release_count;
    bit core_pin_low;

    // loop pipeline
    bit [6:0] ws1;
    bit [6:0] ws2;
    bit [6:0] write_row;
    int occupancy;
    int error;
    longint proportional;
    int integral;
    longint sum;
    bit [31:0] ratio;
    bit [27:0] step_ratio;
    bit [31:0] step;
    longint ws1_tag;
    longint ws2_tag;
    longint write_row_tag;
    longint error_tag;
    longint loop_tag;
    longint sum_tag;
    longint ratio_tag;

    // read side
    lane_state_t state;
    int prime_count;
    bit [6:0] rn;
    longint row_absolute;
    longint start_row;
    bit [31:0] accumulator;
    int slips;
    int lock_count;
    bit locked;
    longint beats;
    longint last_position;
    int empty_slips;
    int full_slips;

    // settings as the lane's input registers hold them
    lane_config_t lane_config;
    int cm_corr;

    beat_record issued [$];
    string failure;

    function new(int lane_index);
      lane = lane_index;
      lane_config = lane_config_reset();
      state = OFF;
      failure = "";
    endfunction

    function bit core_released();
      return core_reset_sync[CORE_RESET_STAGES-1];
    endfunction

    function bit adc_seen_in_reset();
      return !adc_state_sync[ADC_STATE_STAGES-1];
    endfunction

    function bit adc_ready();
      return adc_state_sync[ADC_STATE_STAGES-1] && adc_release_count >= ADC_RESTART_CYCLES;
    endfunction

    function bit go();
      return lane_config.enable && core_released() && adc_ready();
    endfunction

    function bit eligible();
      return state == RUN && lane_config.loop_enable;
    endfunction

    // asynchronous assertion of the pins
    function void adc_reset_asserted();
      adc_pin_low = 1'b1;
      write_reset_sync = '0;
      adc_state_sync = '0;
      adc_release_count = 0;
    endfunction

    function void core_reset_asserted();
      core_pin_low = 1'b1;
      core_reset_sync = '0;
    endfunction

    function void adc_reset_released();
      adc_pin_low = 1'b0;
    endfunction

    function void core_reset_released();
      core_pin_low = 1'b0;
    endfunction

    // WRITE SIDE EDGE
    function void adc_edge(logic [191:0] port_data, longint port_beat);
      bit released;
      released = write_reset_sync[ADC_RESET_STAGES-1];
      if (released) begin
        row_data[wr_ptr] = din_data;
        row_beat[wr_ptr] = din_beat;
        wr_gray = gray_of(wr_ptr + 7'd1);
        wr_ptr = wr_ptr + 7'd1;
        writes++;
      end else begin
        wr_ptr = '0;
        wr_gray = '0;
        writes = 0;
      end
      din_data = capture_data;
      din_beat = capture_beat;
      capture_data = port_data;
      capture_beat = port_beat;
      write_reset_sync = adc_pin_low ? '0 : ADC_RESET_STAGES'({write_reset_sync, 1'b1});
    endfunction

    // row being written at the next adc edge, for the read-write check
    function bit write_hits_read_rows(output string message);
      bit [5:0] write_row6;
      write_row6 = wr_ptr[5:0];
      if (!write_reset_sync[ADC_RESET_STAGES-1] || state != RUN) begin
        return 1'b0;
      end
      for (int r = 1; r <= 2; r++) begin
        if (write_row6 == 6'(rn + 7'(r))) begin
          message = $sformatf("lane %0d writes row %0d while row %0d (rn %0d + %0d) is read", lane, write_row6,
                              6'(rn + 7'(r)), rn, r);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // INTERPOLATOR
    function int buffered_sample(longint position);
      longint row;
      bit [6:0] row7;
      logic [191:0] data;
      if (position < start_row * ROW_SAMPLES) begin
        return 0;
      end
      row = position / ROW_SAMPLES;
      row7 = 7'(row);
      // A row read up to 66 rows behind the writer is still held, in the buffer or in the window.
      if (7'(wr_ptr - row7) == 0 || 7'(wr_ptr - row7) > 66 || 7'(wr_ptr - row7) > writes) begin
        if (failure == "") begin
          failure = $sformatf("lane %0d model reads row %0d, which is not written", lane, row7);
        end
        return 0;
      end
      data = row_data[row7];
      return int'($signed(data[6 * (position % ROW_SAMPLES) +: 6]));
    endfunction

    // beat at another row, for diagnosing a mismatch
    function logic [119:0] beat_data_at(longint row, longint first_row);
      beat_record beat;
      longint saved_row;
      longint saved_start;
      saved_row = row_absolute;
      saved_start = start_row;
      row_absolute = row;
      start_row = first_row;
      beat = make_beat();
      row_absolute = saved_row;
      start_row = saved_start;
      return beat.data;
    endfunction

    function beat_record make_beat();
      beat_record beat;
      longint offset;
      longint position;
      int phase;
      int accumulated;
      int value;
      beat = new();
      beat.lane = lane;
      beat.number = beats;
      beat.cycle = cycle;
      beat.row = row_absolute;
      beat.accumulator = accumulator;
      beat.step_ratio = step_ratio;
      for (int j = 0; j < SLOTS; j++) begin
        offset = longint'(accumulator) + longint'(j) * longint'(step_ratio);
        position = row_absolute * ROW_SAMPLES + (offset >> 27);
        phase = int'((offset >> 22) & 31);
        accumulated = 0;
        for (int t = 0; t < TAPS; t++) begin
          accumulated += coefficient[phase][t] * buffered_sample(position + FIRST_TAP + t);
        end
        value = int'(saturate((accumulated + 32) >>> 6, -32, 31));
        beat.data[6 * j +: 6] = 6'(value);
        if (j == 0) begin
          beat.first_position = (row_absolute * ROW_SAMPLES << 27) + offset;
        end
        beat.last_position = (row_absolute * ROW_SAMPLES << 27) + offset;
      end
      return beat;
    endfunction

    // CORE EDGE
    // Every register takes its next value from the values before the edge.
    function void core_edge(bit [6:0] write_gray_now);
      bit released;
      bit lane_go;
      bit [6:0] next_rn;
      bit [31:0] next_accumulator;
      lane_state_t next_state;
      int next_prime_count;
      int next_occupancy;
      int next_error;
      longint next_proportional;
      int next_integral;
      longint next_sum;
      bit [31:0] next_ratio;
      bit [6:0] next_ws1;
      bit [6:0] next_ws2;
      bit [6:0] next_write_row;
      int rows_ahead;
      bit [32:0] added;
      beat_record beat;

      cycle++;
      released = core_released();
      lane_go = go();

      // loop pipeline
      next_ws1 = write_gray_now;
      next_ws2 = ws1;
      next_write_row = binary_of(ws2);
      next_occupancy = 32 * int'(7'(write_row - rn)) - int'(accumulator >> 27);
      next_error = int'(saturate(next_occupancy - lane_config.setpoint, -1024, 1023));
      next_proportional = longint'(error) <<< lane_config.kp;
      next_integral = integral;
      if (state == RUN && lane_config.loop_enable) begin
        next_integral = int'(saturate(longint'(integral) + (longint'(error) <<< lane_config.ki), INTEGRAL_MIN,
                                      INTEGRAL_MAX));
      end
      if (lane_config.loop_enable) begin
        next_sum = longint'(lane_config.ratio_nom) + proportional + longint'(integral) + longint'(cm_corr);
      end else begin
        next_sum = longint'(lane_config.ratio_nom);
      end
      next_ratio = 32'(saturate(sum, RATIO_MIN, RATIO_MAX));

      // latency check: each stage carries the edge at which ws1 took its write pointer
      ratio_tag = sum_tag;
      sum_tag = loop_tag;
      loop_tag = error_tag;
      error_tag = write_row_tag;
      write_row_tag = ws2_tag;
      ws2_tag = ws1_tag;
      ws1_tag = cycle;
      if (cycle > 8 && cycle - ratio_tag + 1 > 8 && failure == "") begin
        failure = $sformatf("lane %0d occupancy-to-ratio latency of %0d core cycles", lane, cycle - ratio_tag + 1);
      end

      // read side
      next_state = state;
      next_rn = rn;
      next_accumulator = accumulator;
      next_prime_count = prime_count;
      rows_ahead = int'(7'(write_row - rn));
      if (!lane_go) begin
        next_state = OFF;
        next_rn = write_row;
        next_accumulator = '0;
        next_integral = 0;
      end else begin
        case (state)
          OFF: begin
            next_state = WAIT;
            next_rn = write_row;
            next_accumulator = '0;
          end
          WAIT: begin
            if (32 * rows_ahead >= lane_config.setpoint) begin
              next_state = PRIME;
              next_prime_count = 0;
            end
          end
          PRIME: begin
            next_prime_count = prime_count + 1;
            if (prime_count == PRIME_CYCLES - 1) begin
              next_state = RUN;
            end
          end
          RUN: begin
            if (rows_ahead < EMPTY_ROWS) begin
              next_rn = rn + 7'd2;
              next_accumulator = '0;
              next_state = WAIT;
              empty_slips++;
              if (slips < SLIP_COUNT_MAX) begin
                slips++;
              end
            end else if (rows_ahead > FULL_ROWS) begin
              next_rn = write_row - 7'((lane_config.setpoint + 31) / 32);
              next_accumulator = '0;
              next_state = WAIT;
              full_slips++;
              if (slips < SLIP_COUNT_MAX) begin
                slips++;
              end
            end else begin
              beat = make_beat();
              if (beats > 0 && beat.first_position <= last_position && failure == "") begin
                failure = $sformatf("lane %0d model beat %0d goes back to sample %0d", lane, beats,
                                    beat.first_position >> 27);
              end
              last_position = beat.last_position;
              issued.push_back(beat);
              beats++;
              added = {1'b0, accumulator} + {1'b0, step};
              next_accumulator = added[31:0];
              if (added[32]) begin
                next_rn = rn + 7'd1;
              end
            end
          end
          default: ;
        endcase
      end

      // lock
      if (state == RUN && error < LOCK_ERROR && error > -LOCK_ERROR) begin
        if (lock_count < LOCK_CYCLES) begin
          lock_count++;
        end
      end else begin
        lock_count = 0;
      end
      locked = lock_count >= LOCK_CYCLES;

      // absolute row follows every change of rn forward
      row_absolute += longint'(7'(next_rn - rn));
      if (next_state == PRIME && state != PRIME) begin
        start_row = row_absolute;
      end

      // commit
      ws1 = next_ws1;
      ws2 = next_ws2;
      write_row = next_write_row;
      occupancy = next_occupancy;
      error = next_error;
      proportional = next_proportional;
      integral = next_integral;
      sum = next_sum;
      step_ratio = ratio[31:4];
      step = 32'(20 * longint'(ratio[31:4]));
      ratio = next_ratio;
      state = next_state;
      rn = next_rn;
      accumulator = next_accumulator;
      prime_count = next_prime_count;

      // the core reset clears the read side synchronously
      if (!released) begin
        state = OFF;
        accumulator = '0;
        integral = 0;
        slips = 0;
        lock_count = 0;
        locked = 1'b0;
      end

      // synchronizers
      core_reset_sync = core_pin_low ? '0 : CORE_RESET_STAGES'({core_reset_sync, 1'b1});
      if (adc_state_sync[ADC_STATE_STAGES-1] && adc_release_count < ADC_RESTART_CYCLES) begin
        adc_release_count++;
      end
      adc_state_sync = adc_pin_low ? '0 : ADC_STATE_STAGES'({adc_state_sync, 1'b1});
    endfunction
  endclass

  // COMMON-MODE TRACKER MODEL
  typedef struct {
    longint total;
    int count;
    longint update_edge;
  } tracker_sample_t;

  class tracker_model;
    int cm_corr;
    int port;                                // the lanes' cm_corr ports
    int counter;
    bit enable;                              // the tracker's settings register
    bit [CORE_RESET_STAGES-1:0] reset_sync;
    bit pin_low;
    int integ_seen [LANES];
    bit eligible_seen [LANES];
    tracker_sample_t samples [$];

    function new();
      cm_corr = 0;
      port = 0;
      counter = 0;
    endfunction

    function void reset_asserted();
      pin_low = 1'b1;
      reset_sync = '0;
    endfunction

    function void reset_released();
      pin_low = 1'b0;
    endfunction

    // bank_enable is the bank register before this edge; shift is cm_shift as the bank held it
    // after edge (this edge - 3); integ and eligible are the lane ports before this edge.
    function void core_edge(longint edge_number, bit bank_enable, int shift, int integ [LANES], bit eligible [LANES]);
      bit released;
      int next_corr;
      tracker_sample_t sample;
      released = reset_sync[CORE_RESET_STAGES-1];
      port = released ? cm_corr : 0;
      if (!released) begin
        cm_corr = 0;
        counter = 0;
        samples.delete();
      end else begin
        next_corr = cm_corr;
        if (samples.size() != 0 && samples[0].update_edge == edge_number) begin
          sample = samples.pop_front();
          if (sample.count > 0) begin
            next_corr = int'(saturate(longint'(cm_corr) + ((sample.total * recip(sample.count)) >>> (15 + shift)),
                                      INTEGRAL_MIN, INTEGRAL_MAX));
          end
        end
        if (!enable) begin
          next_corr = 0;
        end
        if (counter == 0) begin
          sample.total = 0;
          sample.count = 0;
          sample.update_edge = edge_number + TRACKER_UPDATE;
          foreach (integ_seen[n]) begin
            if (eligible_seen[n]) begin
              sample.total += integ_seen[n];
              sample.count++;
            end
          end
          samples.push_back(sample);
        end
        cm_corr = next_corr;
        counter = (counter + 1) % TRACKER_INTERVAL;
      end
      enable = bank_enable;
      integ_seen = integ;
      eligible_seen = eligible;
      reset_sync = pin_low ? '0 : CORE_RESET_STAGES'({reset_sync, 1'b1});
    endfunction
  endclass

endpackage
