// Lane partition: elastic buffer, occupancy loop and 20-slot polyphase resampler.

module asrc_lane #(
  parameter int TAPS = 6
) (
  input  logic         adc_clk,
  input  logic [191:0] adc_data,
  output logic [119:0] eq_data,
  output logic         eq_valid,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         adc_rst_n,
  input  logic         cfg_enable,
  input  logic         cfg_loop_enable,
  input  logic [4:0]   cfg_kp,
  input  logic [4:0]   cfg_ki,
  input  logic [10:0]  cfg_setpoint,
  input  logic [31:0]  cfg_ratio_nom,
  output logic         sts_running,
  output logic         sts_locked,
  output logic         sts_adc_reset,
  output logic [12:0]  sts_occupancy,
  output logic [31:0]  sts_ratio,
  output logic [15:0]  sts_slip_count,
  output logic [27:0]  cm_integ,
  output logic         cm_eligible,
  input  logic [27:0]  cm_corr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SLOTS = 20;
  localparam int ALIGNED = TAPS + 21;

  logic                 core_reset_n;
  logic                 adc_reset_n;
  logic                 adc_released;
  logic                 enable;
  logic                 loop_enable;
  logic                 loop_enable_next;
  logic                 eligible;
  logic [4:0]           kp;
  logic [4:0]           ki;
  logic [10:0]          setpoint;
  logic [31:0]          ratio_nominal;
  logic [27:0]          correction;
  logic                 write_enable;
  logic [5:0]           write_row;
  logic [191:0]         write_data;
  logic [6:0]           wr_gray;
  logic [191:0]         read_data;
  logic [6:0]           write_seen;
  logic [6:0]           write_seen_next;
  logic [6:0]           depth;
  logic [12:0]          occ;
  logic [10:0]          err;
  logic [27:0]          integral;
  logic [27:0]          integral_status;
  logic [31:0]          ratio;
  logic [31:0]          ratio_status;
  logic [31:0]          step;
  logic                 go;
  logic                 running;
  logic                 status_running;
  logic [55:0]          slot_ratio;
  logic                 prime;
  logic [6:0]           rn;
  logic [31:0]          accumulator;
  logic [31:0]          position;
  logic                 beat;
  logic                 advance;
  logic [6:1]           stage_valid;
  logic                 read_enable;
  logic [5:0]           read_address;
  logic                 locked;
  logic [15:0]          slip_count;
  logic [SLOTS*5-1:0]   slot_phase;
  logic [SLOTS*3-1:0]   slot_select;
  logic [ALIGNED*6-1:0] aligned;
  logic [SLOTS*6-1:0]   slot_result;

  // RESETS
  asrc_reset_sync u_core_reset_sync (
    .clock        (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (core_reset_n)
  );

  asrc_reset_sync u_adc_reset_sync (
    .clock        (adc_clk),
    .reset_n      (adc_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (adc_reset_n)
  );

  // The core side takes the ADC reset state from its own synchronizer on the
  // raw reset, so it drops the write row at once and does not wait on adc_clk.
  asrc_reset_sync u_adc_state_sync (
    .clock        (core_clk),
    .reset_n      (adc_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (adc_released)
  );

  // SETTINGS
  asrc_lane_settings u_settings (
    .core_clk         (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_loop_enable  (cfg_loop_enable),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_setpoint     (cfg_setpoint),
    .cfg_ratio_nom    (cfg_ratio_nom),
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

  // WRITE SIDE
  asrc_lane_write u_write (
    .adc_clk      (adc_clk),
    .reset_n      (adc_reset_n),
    .adc_data     (adc_data),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .wr_gray      (wr_gray)
  );

  // BUFFER
  for (genvar index = 0; index < 3; index++) begin : g_buffer
    asrc_sram_64x64 u_sram (
      .write_clock   (adc_clk),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (write_data[64*index +: 64]),
      .read_clock    (core_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*index +: 64])
    );
  end

  // LOOP
  asrc_lane_loop u_loop (
    .core_clk          (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .wr_gray           (wr_gray),
    .depth             (depth),
    .accumulator_whole (accumulator[31:27]),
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

  // READ CONTROL
  asrc_lane_read u_read (
    .core_clk         (core_clk),
    .reset_n          (core_reset_n),
    .adc_released     (adc_released),
    .enable           (enable),
    .write_seen       (write_seen),
    .write_seen_next  (write_seen_next),
    .setpoint         (setpoint),
    .step             (step),
    .err              (err),
    .go               (go),
    .running          (running),
    .status_running   (status_running),
    .loop_enable_next (loop_enable_next),
    .eligible         (eligible),
    .prime            (prime),
    .rn               (rn),
    .depth            (depth),
    .accumulator      (accumulator),
    .position         (position),
    .beat             (beat),
    .advance          (advance),
    .stage_valid      (stage_valid),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .locked           (locked),
    .slip_count       (slip_count)
  );

  // SLOT PHASES
  asrc_lane_phase #(
    .SLOTS (SLOTS)
  ) u_phase (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .slot_ratio        (slot_ratio),
    .position_fraction (position[26:0]),
    .beat              (beat),
    .stage_valid       (stage_valid[2:1]),
    .slot_phase        (slot_phase),
    .slot_select       (slot_select)
  );

  // WINDOW AND ALIGNER
  asrc_lane_window #(
    .TAPS (TAPS)
  ) u_window (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .read_data      (read_data),
    .prime          (prime),
    .advance        (advance),
    .position_whole (position[31:27]),
    .stage_valid    (stage_valid[2:1]),
    .aligned        (aligned)
  );

  // SLOTS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    asrc_lane_slot #(
      .TAPS (TAPS)
    ) u_slot (
      .core_clk    (core_clk),
      .scan_en     (scan_en),
      .stage_valid (stage_valid[5:3]),
      .phase       (slot_phase[5*slot +: 5]),
      .select      (slot_select[3*slot +: 3]),
      .samples     (aligned[6*slot +: (TAPS+2)*6]),
      .result      (slot_result[6*slot +: 6])
    );
  end

  // OUTPUT
  asrc_lane_output u_output (
    .core_clk    (core_clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .valid       (stage_valid[6]),
    .slot_result (slot_result),
    .eq_data     (eq_data),
    .eq_valid    (eq_valid)
  );

  // STATUS
  assign sts_running = status_running;
  assign sts_locked = locked;
  assign sts_adc_reset = !adc_released;
  assign sts_occupancy = occ;
  assign sts_ratio = ratio_status;
  assign sts_slip_count = slip_count;
  assign cm_integ = integral_status;
  assign cm_eligible = eligible;

  // SCAN
  // The chains are stitched in layout, so the outputs are tied low until then.
  assign scan_out = '0;

  // ASSERTIONS
  // The ADC-side write row is sampled at core edges, in simulation only.
  a_read_not_written_row: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    (read_enable && write_enable) |-> (read_address != write_row)
  );

endmodule
