// Read control: start and slip states, NCO, lock and the buffer reads that fill the window.

module asrc_lane_read (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        adc_released,
  input  logic        enable,
  input  logic        loop_enable_next,
  input  logic [6:0]  write_seen,           // W
  input  logic [6:0]  write_seen_next,
  input  logic [10:0] setpoint,
  input  logic [31:0] step,                 // S
  input  logic [10:0] err,
  output logic        go,
  output logic        running,
  output logic        status_running,
  output logic        eligible,
  output logic        prime,
  output logic [6:0]  rn,
  output logic [6:0]  depth,                // (W - rn) mod 128
  output logic [31:0] accumulator,          // A
  output logic [31:0] position,             // copy of A for the slot phases
  output logic        beat,
  output logic        advance,
  output logic [6:1]  stage_valid,
  output logic        read_enable,
  output logic [5:0]  read_address,
  output logic        locked,
  output logic [15:0] slip_count
);

  typedef enum logic [1:0] {
    STATE_OFF   = 2'd0,
    STATE_WAIT  = 2'd1,
    STATE_PRIME = 2'd2,
    STATE_RUN   = 2'd3
  } state_type;

  state_type   state;
  state_type   state_next;
  logic [2:0]  release_count;
  logic [1:0]  prime_count;
  logic [6:0]  depth_base;
  logic [6:0]  depth_advanced;
  logic [6:0]  depth_next;
  logic        fill_reached;
  logic        empty_end;
  logic        full_end;
  logic        slip;
  logic [6:0]  setpoint_rows;
  logic [32:0] nco_sum;
  logic        carry;
  logic [6:0]  rn_plus_one;
  logic [6:0]  rn_plus_three;
  logic [5:0]  address_base;
  logic [5:0]  address_next;
  logic [6:0]  rn_base;
  logic [6:0]  rn_next;
  logic        hold;
  logic [31:0] accumulator_next;
  logic        lock_hold;
  logic [9:0]  lock_count;

  // START CONDITION
  // The lane restarts in the fourth cycle after the ADC reset is seen released.
  always_ff @(posedge core_clk) begin
    if (!adc_released) begin
      release_count <= '0;
    end else if (release_count != 3'd4) begin
      release_count <= release_count + 3'd1;
    end
  end

  assign go = enable && reset_n && adc_released && (release_count == 3'd4);

  // BUFFER DEPTH
  assign fill_reached = {depth, 5'd0} >= {1'b0, setpoint};
  assign empty_end = depth < 7'd4;
  assign full_end = depth > 7'd60;
  assign setpoint_rows = 7'(({1'b0, setpoint} + 12'd31) >> 5);

  assign running = (state == STATE_RUN);
  assign prime = (state == STATE_PRIME);
  assign beat = go && running && !empty_end && !full_end;
  assign slip = go && running && (empty_end || full_end);

  // STATE
  always_comb begin
    state_next = state;
    if (!go) begin
      state_next = STATE_OFF;
    end else begin
      case (state)
        STATE_OFF: begin
          state_next = STATE_WAIT;
        end
        STATE_WAIT: begin
          if (fill_reached) begin
            state_next = STATE_PRIME;
          end
        end
        STATE_PRIME: begin
          if (prime_count == 2'd3) begin
            state_next = STATE_RUN;
          end
        end
        default: begin
          if (slip) begin
            state_next = STATE_WAIT;
          end
        end
      endcase
    end
  end

  // Copies of RUN drive only the ports. The eligible flag is formed from the
  // next state and the next loop enable, so it shows RUN and loop_enable of
  // its own cycle.
  always_ff @(posedge core_clk) begin
    state <= state_next;
    status_running <= (state_next == STATE_RUN);
    eligible <= (state_next == STATE_RUN) && loop_enable_next;
  end

  always_ff @(posedge core_clk) begin
    if (!prime) begin
      prime_count <= '0;
    end else begin
      prime_count <= prime_count + 2'd1;
    end
  end

  // NCO
  // Nothing but the row advance waits on the carry, so the 32-bit add has the
  // cycle to itself.
  assign nco_sum = {1'b0, accumulator} + {1'b0, step};
  assign carry = nco_sum[32];

  assign hold = go && (state == STATE_WAIT || state == STATE_PRIME);

  always_comb begin
    if (beat) begin
      accumulator_next = nco_sum[31:0];
    end else if (hold) begin
      accumulator_next = accumulator;
    end else begin
      accumulator_next = '0;
    end
  end

  // READ ROW
  assign rn_plus_one = rn + 7'd1;

  always_comb begin
    rn_base = rn;
    if (!go || state == STATE_OFF) begin
      rn_base = write_seen;
    end else if (slip && empty_end) begin
      rn_base = rn + 7'd2;
    end else if (slip) begin
      rn_base = write_seen - setpoint_rows;
    end
  end

  assign rn_next = (beat && carry) ? rn_plus_one : rn_base;

  // The depth and the read address are registered with rn. Both arms of each
  // are formed before the carry arrives, which only selects between them.
  assign depth_base = write_seen_next - rn_base;
  assign depth_advanced = write_seen_next - rn_plus_one;
  assign depth_next = (beat && carry) ? depth_advanced : depth_base;

  always_ff @(posedge core_clk) begin
    rn <= rn_next;
    depth <= depth_next;
    accumulator <= accumulator_next;
    position <= accumulator_next;
    advance <= beat && carry;
  end

  // BEAT STAGES
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], beat};
    end
  end

  // BUFFER READS
  // PRIME reads rows rn - 1 to rn + 2, of which the window keeps rn and rn + 1.
  // RUN reads rn + 2 in every cycle that issues a beat, since the carry that
  // decides whether it is needed is known only at the end of the cycle.
  assign rn_plus_three = rn + 7'd3;

  always_comb begin
    if (state_next == STATE_PRIME && prime) begin
      address_base = rn[5:0] + {4'd0, prime_count};
    end else if (state_next == STATE_PRIME) begin
      address_base = rn[5:0] - 6'd1;
    end else begin
      address_base = rn_base[5:0] + 6'd2;
    end
  end

  assign address_next = (beat && carry) ? rn_plus_three[5:0] : address_base;

  always_ff @(posedge core_clk) begin
    read_address <= address_next;
  end

  assign read_enable = (go && prime) || beat;

  // SLIP COUNT
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slip_count <= '0;
    end else if (slip && slip_count != 16'hFFFF) begin
      slip_count <= slip_count + 16'd1;
    end
  end

  // LOCK
  assign lock_hold = running && ((err[10:6] == 5'h00) || (err[10:6] == 5'h1F && err[5:0] != 6'd0));

  always_ff @(posedge core_clk) begin
    if (!reset_n || !lock_hold) begin
      lock_count <= '0;
      locked <= 1'b0;
    end else begin
      if (lock_count != 10'd1023) begin
        lock_count <= lock_count + 10'd1;
      end
      locked <= (lock_count == 10'd1023);
    end
  end

  // ASSERTIONS
  a_one_row_per_cycle: assert property (
    @(posedge core_clk) disable iff (!reset_n)
    beat |=> (7'(rn - $past(rn)) <= 7'd1)
  );

endmodule
