`timescale 1ns / 1fs

module asrc_lane_slip_tb;

  localparam real CORE_PERIOD = 0.74074;
  localparam int RESET_CYCLES = 16;
  localparam logic [10:0] SETPOINT = 11'd1792;
  localparam logic [31:0] R_MIN = 32'h7943_5E60;
  localparam int COUNT_LIMIT = 65535;
  localparam int SLIPS_PAST_LIMIT = 4096;
  localparam int SLIP_GAP_CYCLES = 2000;
  localparam int PROGRESS_SLIPS = 8192;

  // The ADC clock runs 600 ppm fast, the top of its range, and the ratio
  // stands at R_MIN with the loop off, so the buffer fills and the lane slips
  // at the full end about every 26 core cycles.
  localparam real ADC_PERIOD = 1.2047 / 1.0006;

  // CLOCKS
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #0.13;
    forever #(ADC_PERIOD / 2.0) adc_clk = !adc_clk;
  end

  // STIMULUS
  logic core_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic [191:0] adc_data = '0;

  always @(posedge adc_clk) adc_data <= {6{$urandom}};

  // DEVICE
  logic [119:0] eq_data;
  logic eq_valid;
  logic sts_running;
  logic sts_locked;
  logic sts_adc_reset;
  logic [12:0] sts_occupancy;
  logic [31:0] sts_ratio;
  logic [15:0] sts_slip_count;
  logic [27:0] cm_integ;
  logic cm_eligible;
  logic [3:0] scan_out;

  asrc_lane dut (
    .adc_clk         (adc_clk),
    .adc_data        (adc_data),
    .eq_data         (eq_data),
    .eq_valid        (eq_valid),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc_rst_n),
    .cfg_enable      (1'b1),
    .cfg_loop_enable (1'b0),
    .cfg_kp          (5'd19),
    .cfg_ki          (5'd9),
    .cfg_setpoint    (SETPOINT),
    .cfg_ratio_nom   (R_MIN),
    .sts_running     (sts_running),
    .sts_locked      (sts_locked),
    .sts_adc_reset   (sts_adc_reset),
    .sts_occupancy   (sts_occupancy),
    .sts_ratio       (sts_ratio),
    .sts_slip_count  (sts_slip_count),
    .cm_integ        (cm_integ),
    .cm_eligible     (cm_eligible),
    .cm_corr         (28'd0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // RESULT
  int unsigned cycle = 0;
  int unsigned slips = 0;
  int unsigned run_starts = 0;
  int unsigned last_slip_cycle = 0;
  int unsigned limit_cycle = 0;
  logic checking = 1'b0;
  logic running_before = 1'b0;
  logic [15:0] count_before = '0;

  function automatic int unsigned expected_count();
    return (slips < COUNT_LIMIT) ? slips : COUNT_LIMIT;
  endfunction

  task automatic fail(string message);
    $display("at core cycle %0d, after %0d slips: %s", cycle, slips, message);
    $error("%s", message);
    $display("SLIP SATURATION FAIL");
    $finish;
  endtask

  // RESETS
  // Both resets are held for their minimum length in both clocks, and the
  // settings stand at the ports throughout.
  initial begin
    fork
      repeat (RESET_CYCLES + 2) @(posedge core_clk);
      repeat (RESET_CYCLES + 2) @(posedge adc_clk);
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    checking = 1'b1;
  end

  // SLIP COUNT
  // Outputs are read between edges. With go held high the lane leaves RUN only
  // by a slip, so each fall of sts_running is one slip. The count may step only
  // by one, never past the slips seen, and must equal them, capped at 65,535,
  // whenever the lane enters RUN again.
  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;

      if ($isunknown({sts_running, sts_adc_reset, sts_slip_count})) begin
        fail($sformatf("unknown status: running %b, ADC reset %b, slip count %h", sts_running, sts_adc_reset,
                       sts_slip_count));
      end
      if (cycle > 8 && sts_adc_reset) begin
        fail("sts_adc_reset high after the release");
      end

      if (running_before && !sts_running) begin
        slips++;
        last_slip_cycle = cycle;
        if (slips % PROGRESS_SLIPS == 0) begin
          $display("slip %0d at core cycle %0d, count 0x%04h", slips, cycle, sts_slip_count);
        end
      end

      if (sts_slip_count != count_before) begin
        if (count_before == 16'hFFFF) begin
          fail($sformatf("count left 0xFFFF for 0x%04h", sts_slip_count));
        end
        if (sts_slip_count != count_before + 16'd1) begin
          fail($sformatf("count stepped from 0x%04h to 0x%04h", count_before, sts_slip_count));
        end
        if (sts_slip_count == 16'hFFFF) begin
          limit_cycle = cycle;
          $display("count reached 0xFFFF at core cycle %0d, slip %0d", cycle, slips);
        end
      end
      if (sts_slip_count > expected_count()) begin
        fail($sformatf("count 0x%04h ahead of %0d slips", sts_slip_count, slips));
      end

      if (!running_before && sts_running) begin
        run_starts++;
        if (sts_slip_count != expected_count()) begin
          fail($sformatf("count 0x%04h on entering RUN, expected 0x%04h", sts_slip_count, expected_count()));
        end
      end

      if (run_starts > 0 && cycle - last_slip_cycle > SLIP_GAP_CYCLES) begin
        fail($sformatf("no slip for %0d core cycles", SLIP_GAP_CYCLES));
      end
      if (run_starts == 0 && cycle > SLIP_GAP_CYCLES) begin
        fail("the lane never entered RUN");
      end

      // End once the lane has slipped well past the limit and entered RUN again.
      if (slips >= COUNT_LIMIT + SLIPS_PAST_LIMIT && !running_before && sts_running) begin
        if (sts_slip_count != 16'hFFFF) begin
          fail($sformatf("count 0x%04h at the end", sts_slip_count));
        end
        $display("%0d slips in %0d core cycles, %0d of them after the count reached 0xFFFF at cycle %0d",
                 slips, cycle, slips - COUNT_LIMIT, limit_cycle);
        $display("SLIP SATURATION PASS");
        $finish;
      end

      running_before = sts_running;
      count_before = sts_slip_count;
    end
  end

endmodule
