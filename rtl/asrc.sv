// Top level of the resampler with its eight lane partitions.

module asrc (
  // ADC lanes, west
  input  logic         adc0_clk,
  input  logic [191:0] adc0_data,
  input  logic         adc1_clk,
  input  logic [191:0] adc1_data,
  input  logic         adc2_clk,
  input  logic [191:0] adc2_data,
  input  logic         adc3_clk,
  input  logic [191:0] adc3_data,
  input  logic         adc4_clk,
  input  logic [191:0] adc4_data,
  input  logic         adc5_clk,
  input  logic [191:0] adc5_data,
  input  logic         adc6_clk,
  input  logic [191:0] adc6_data,
  input  logic         adc7_clk,
  input  logic [191:0] adc7_data,

  // Equalizer lanes, east
  output logic [119:0] eq0_data,
  output logic         eq0_valid,
  output logic [119:0] eq1_data,
  output logic         eq1_valid,
  output logic [119:0] eq2_data,
  output logic         eq2_valid,
  output logic [119:0] eq3_data,
  output logic         eq3_valid,
  output logic [119:0] eq4_data,
  output logic         eq4_valid,
  output logic [119:0] eq5_data,
  output logic         eq5_valid,
  output logic [119:0] eq6_data,
  output logic         eq6_valid,
  output logic [119:0] eq7_data,
  output logic         eq7_valid,

  // Clocks and resets, north
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         adc0_rst_n,
  input  logic         adc1_rst_n,
  input  logic         adc2_rst_n,
  input  logic         adc3_rst_n,
  input  logic         adc4_rst_n,
  input  logic         adc5_rst_n,
  input  logic         adc6_rst_n,
  input  logic         adc7_rst_n,

  // AXI4-Lite, north
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Test, south
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // TEST CONTROL

  logic            scan_enable;
  logic            test_enable;
  logic [7:0][3:0] lane_scan_in;
  logic [7:0][3:0] lane_scan_out;

  asrc_test_control u_test_control (
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_enable   (scan_enable),
    .test_enable   (test_enable),
    .lane_scan_in  (lane_scan_in),
    .lane_scan_out (lane_scan_out)
  );

  // REGISTER ACCESS

  logic        slave_request_valid;
  logic        slave_request_write;
  logic [11:0] slave_request_address;
  logic [31:0] slave_request_data;
  logic [3:0]  slave_request_strobe;
  logic        slave_response_valid;
  logic        slave_response_error;
  logic [31:0] slave_response_data;
  logic        bank_request_valid;
  logic        bank_request_write;
  logic [11:0] bank_request_address;
  logic [31:0] bank_request_data;
  logic [3:0]  bank_request_strobe;
  logic        bank_response_valid;
  logic        bank_response_error;
  logic [31:0] bank_response_data;

  asrc_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (test_enable),
    .scan_en         (scan_enable),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request_valid   (slave_request_valid),
    .request_write   (slave_request_write),
    .request_address (slave_request_address),
    .request_data    (slave_request_data),
    .request_strobe  (slave_request_strobe),
    .response_valid  (slave_response_valid),
    .response_error  (slave_response_error),
    .response_data   (slave_response_data)
  );

  asrc_register_link u_register_link (
    .axi_clk             (axi_clk),
    .request_valid_in    (slave_request_valid),
    .request_write_in    (slave_request_write),
    .request_address_in  (slave_request_address),
    .request_data_in     (slave_request_data),
    .request_strobe_in   (slave_request_strobe),
    .request_valid_out   (bank_request_valid),
    .request_write_out   (bank_request_write),
    .request_address_out (bank_request_address),
    .request_data_out    (bank_request_data),
    .request_strobe_out  (bank_request_strobe),
    .response_valid_in   (bank_response_valid),
    .response_error_in   (bank_response_error),
    .response_data_in    (bank_response_data),
    .response_valid_out  (slave_response_valid),
    .response_error_out  (slave_response_error),
    .response_data_out   (slave_response_data)
  );

  // REGISTER BANK

  logic [7:0]       setting_enable;
  logic [7:0]       setting_loop_enable;
  logic [7:0][4:0]  setting_kp;
  logic [7:0][4:0]  setting_ki;
  logic [7:0][10:0] setting_setpoint;
  logic [7:0][31:0] setting_ratio_nom;
  logic             setting_cm_enable;
  logic [3:0]       setting_cm_shift;
  logic [7:0]       status_running;
  logic [7:0]       status_locked;
  logic [7:0]       status_adc_reset;
  logic [7:0][12:0] status_occupancy;
  logic [7:0][31:0] status_ratio;
  logic [7:0][15:0] status_slip_count;
  logic [7:0][27:0] integral;
  logic [7:0]       eligible;
  logic [27:0]      correction;

  asrc_register_bank u_register_bank (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .test_mode           (test_enable),
    .scan_en             (scan_enable),
    .request_valid       (bank_request_valid),
    .request_write       (bank_request_write),
    .request_address     (bank_request_address),
    .request_data        (bank_request_data),
    .request_strobe      (bank_request_strobe),
    .response_valid      (bank_response_valid),
    .response_error      (bank_response_error),
    .response_data       (bank_response_data),
    .setting_enable      (setting_enable),
    .setting_loop_enable (setting_loop_enable),
    .setting_kp          (setting_kp),
    .setting_ki          (setting_ki),
    .setting_setpoint    (setting_setpoint),
    .setting_ratio_nom   (setting_ratio_nom),
    .setting_cm_enable   (setting_cm_enable),
    .setting_cm_shift    (setting_cm_shift),
    .status_running      (status_running),
    .status_locked       (status_locked),
    .status_adc_reset    (status_adc_reset),
    .status_occupancy    (status_occupancy),
    .status_ratio        (status_ratio),
    .status_slip_count   (status_slip_count),
    .status_integral     (integral),
    .status_cm_corr      (correction)
  );

  // COMMON-MODE TRACKER

  asrc_cm_tracker u_cm_tracker (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_enable),
    .scan_en           (scan_enable),
    .setting_cm_enable (setting_cm_enable),
    .setting_cm_shift  (setting_cm_shift),
    .integral          (integral),
    .eligible          (eligible),
    .cm_corr           (correction)
  );

  // LANE PORTS

  logic [7:0][191:0] adc_beat;
  logic [7:0][119:0] lane_eq_data;
  logic [7:0]        lane_eq_valid;
  logic [7:0]        cfg_enable;
  logic [7:0]        cfg_loop_enable;
  logic [7:0][4:0]   cfg_kp;
  logic [7:0][4:0]   cfg_ki;
  logic [7:0][10:0]  cfg_setpoint;
  logic [7:0][31:0]  cfg_ratio_nom;
  logic [7:0]        sts_running;
  logic [7:0]        sts_locked;
  logic [7:0]        sts_adc_reset;
  logic [7:0][12:0]  sts_occupancy;
  logic [7:0][31:0]  sts_ratio;
  logic [7:0][15:0]  sts_slip_count;
  logic [7:0][27:0]  cm_integ;
  logic [7:0]        cm_eligible;
  logic [7:0][27:0]  cm_corr;

  // LANE 0

  asrc_adc_capture u_capture0 (
    .adc_clk      (adc0_clk),
    .adc_data_in  (adc0_data),
    .adc_data_out (adc_beat[0])
  );

  asrc_channel u_channel0 (
    .core_clk            (core_clk),
    .setting_enable      (setting_enable[0]),
    .setting_loop_enable (setting_loop_enable[0]),
    .setting_kp          (setting_kp[0]),
    .setting_ki          (setting_ki[0]),
    .setting_setpoint    (setting_setpoint[0]),
    .setting_ratio_nom   (setting_ratio_nom[0]),
    .cfg_enable          (cfg_enable[0]),
    .cfg_loop_enable     (cfg_loop_enable[0]),
    .cfg_kp              (cfg_kp[0]),
    .cfg_ki              (cfg_ki[0]),
    .cfg_setpoint        (cfg_setpoint[0]),
    .cfg_ratio_nom       (cfg_ratio_nom[0]),
    .sts_running         (sts_running[0]),
    .sts_locked          (sts_locked[0]),
    .sts_adc_reset       (sts_adc_reset[0]),
    .sts_occupancy       (sts_occupancy[0]),
    .sts_ratio           (sts_ratio[0]),
    .sts_slip_count      (sts_slip_count[0]),
    .status_running      (status_running[0]),
    .status_locked       (status_locked[0]),
    .status_adc_reset    (status_adc_reset[0]),
    .status_occupancy    (status_occupancy[0]),
    .status_ratio        (status_ratio[0]),
    .status_slip_count   (status_slip_count[0]),
    .cm_integ            (cm_integ[0]),
    .cm_eligible         (cm_eligible[0]),
    .integral            (integral[0]),
    .eligible            (eligible[0]),
    .correction          (correction),
    .cm_corr             (cm_corr[0])
  );

  asrc_lane u_lane0 (
    .adc_clk         (adc0_clk),
    .adc_data        (adc_beat[0]),
    .eq_data         (lane_eq_data[0]),
    .eq_valid        (lane_eq_valid[0]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc0_rst_n),
    .cfg_enable      (cfg_enable[0]),
    .cfg_loop_enable (cfg_loop_enable[0]),
    .cfg_kp          (cfg_kp[0]),
    .cfg_ki          (cfg_ki[0]),
    .cfg_setpoint    (cfg_setpoint[0]),
    .cfg_ratio_nom   (cfg_ratio_nom[0]),
    .sts_running     (sts_running[0]),
    .sts_locked      (sts_locked[0]),
    .sts_adc_reset   (sts_adc_reset[0]),
    .sts_occupancy   (sts_occupancy[0]),
    .sts_ratio       (sts_ratio[0]),
    .sts_slip_count  (sts_slip_count[0]),
    .cm_integ        (cm_integ[0]),
    .cm_eligible     (cm_eligible[0]),
    .cm_corr         (cm_corr[0]),
    .scan_en         (scan_enable),
    .test_mode       (test_enable),
    .scan_in         (lane_scan_in[0]),
    .scan_out        (lane_scan_out[0])
  );

  asrc_eq_launch u_launch0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_enable),
    .eq_data_in   (lane_eq_data[0]),
    .eq_valid_in  (lane_eq_valid[0]),
    .eq_data_out  (eq0_data),
    .eq_valid_out (eq0_valid)
  );

  // LANE 1

  asrc_adc_capture u_capture1 (
    .adc_clk      (adc1_clk),
    .adc_data_in  (adc1_data),
    .adc_data_out (adc_beat[1])
  );

  asrc_channel u_channel1 (
    .core_clk            (core_clk),
    .setting_enable      (setting_enable[1]),
    .setting_loop_enable (setting_loop_enable[1]),
    .setting_kp          (setting_kp[1]),
    .setting_ki          (setting_ki[1]),
    .setting_setpoint    (setting_setpoint[1]),
    .setting_ratio_nom   (setting_ratio_nom[1]),
    .cfg_enable          (cfg_enable[1]),
    .cfg_loop_enable     (cfg_loop_enable[1]),
    .cfg_kp              (cfg_kp[1]),
    .cfg_ki              (cfg_ki[1]),
    .cfg_setpoint        (cfg_setpoint[1]),
    .cfg_ratio_nom       (cfg_ratio_nom[1]),
    .sts_running         (sts_running[1]),
    .sts_locked          (sts_locked[1]),
    .sts_adc_reset       (sts_adc_reset[1]),
    .sts_occupancy       (sts_occupancy[1]),
    .sts_ratio           (sts_ratio[1]),
    .sts_slip_count      (sts_slip_count[1]),
    .status_running      (status_running[1]),
    .status_locked       (status_locked[1]),
    .status_adc_reset    (status_adc_reset[1]),
    .status_occupancy    (status_occupancy[1]),
    .status_ratio        (status_ratio[1]),
    .status_slip_count   (status_slip_count[1]),
    .cm_integ            (cm_integ[1]),
    .cm_eligible         (cm_eligible[1]),
    .integral            (integral[1]),
    .eligible            (eligible[1]),
    .correction          (correction),
    .cm_corr             (cm_corr[1])
  );

  asrc_lane u_lane1 (
    .adc_clk         (adc1_clk),
    .adc_data        (adc_beat[1]),
    .eq_data         (lane_eq_data[1]),
    .eq_valid        (lane_eq_valid[1]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc1_rst_n),
    .cfg_enable      (cfg_enable[1]),
    .cfg_loop_enable (cfg_loop_enable[1]),
    .cfg_kp          (cfg_kp[1]),
    .cfg_ki          (cfg_ki[1]),
    .cfg_setpoint    (cfg_setpoint[1]),
    .cfg_ratio_nom   (cfg_ratio_nom[1]),
    .sts_running     (sts_running[1]),
    .sts_locked      (sts_locked[1]),
    .sts_adc_reset   (sts_adc_reset[1]),
    .sts_occupancy   (sts_occupancy[1]),
    .sts_ratio       (sts_ratio[1]),
    .sts_slip_count  (sts_slip_count[1]),
    .cm_integ        (cm_integ[1]),
    .cm_eligible     (cm_eligible[1]),
    .cm_corr         (cm_corr[1]),
    .scan_en         (scan_enable),
    .test_mode       (test_enable),
    .scan_in         (lane_scan_in[1]),
    .scan_out        (lane_scan_out[1])
  );

  asrc_eq_launch u_launch1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_enable),
    .eq_data_in   (lane_eq_data[1]),
    .eq_valid_in  (lane_eq_valid[1]),
    .eq_data_out  (eq1_data),
    .eq_valid_out (eq1_valid)
  );

  // LANE 2

  asrc_adc_capture u_capture2 (
    .adc_clk      (adc2_clk),
    .adc_data_in  (adc2_data),
    .adc_data_out (adc_beat[2])
  );

  asrc_channel u_channel2 (
    .core_clk            (core_clk),
    .setting_enable      (setting_enable[2]),
    .setting_loop_enable (setting_loop_enable[2]),
    .setting_kp          (setting_kp[2]),
    .setting_ki          (setting_ki[2]),
    .setting_setpoint    (setting_setpoint[2]),
    .setting_ratio_nom   (setting_ratio_nom[2]),
    .cfg_enable          (cfg_enable[2]),
    .cfg_loop_enable     (cfg_loop_enable[2]),
    .cfg_kp              (cfg_kp[2]),
    .cfg_ki              (cfg_ki[2]),
    .cfg_setpoint        (cfg_setpoint[2]),
    .cfg_ratio_nom       (cfg_ratio_nom[2]),
    .sts_running         (sts_running[2]),
    .sts_locked          (sts_locked[2]),
    .sts_adc_reset       (sts_adc_reset[2]),
    .sts_occupancy       (sts_occupancy[2]),
    .sts_ratio           (sts_ratio[2]),
    .sts_slip_count      (sts_slip_count[2]),
    .status_running      (status_running[2]),
    .status_locked       (status_locked[2]),
    .status_adc_reset    (status_adc_reset[2]),
    .status_occupancy    (status_occupancy[2]),
    .status_ratio        (status_ratio[2]),
    .status_slip_count   (status_slip_count[2]),
    .cm_integ            (cm_integ[2]),
    .cm_eligible         (cm_eligible[2]),
    .integral            (integral[2]),
    .eligible            (eligible[2]),
    .correction          (correction),
    .cm_corr             (cm_corr[2])
  );

  asrc_lane u_lane2 (
    .adc_clk         (adc2_clk),
    .adc_data        (adc_beat[2]),
    .eq_data         (lane_eq_data[2]),
    .eq_valid        (lane_eq_valid[2]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc2_rst_n),
    .cfg_enable      (cfg_enable[2]),
    .cfg_loop_enable (cfg_loop_enable[2]),
    .cfg_kp          (cfg_kp[2]),
    .cfg_ki          (cfg_ki[2]),
    .cfg_setpoint    (cfg_setpoint[2]),
    .cfg_ratio_nom   (cfg_ratio_nom[2]),
    .sts_running     (sts_running[2]),
    .sts_locked      (sts_locked[2]),
    .sts_adc_reset   (sts_adc_reset[2]),
    .sts_occupancy   (sts_occupancy[2]),
    .sts_ratio       (sts_ratio[2]),
    .sts_slip_count  (sts_slip_count[2]),
    .cm_integ        (cm_integ[2]),
    .cm_eligible     (cm_eligible[2]),
    .cm_corr         (cm_corr[2]),
    .scan_en         (scan_enable),
    .test_mode       (test_enable),
    .scan_in         (lane_scan_in[2]),
    .scan_out        (lane_scan_out[2])
  );

  asrc_eq_launch u_launch2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_enable),
    .eq_data_in   (lane_eq_data[2]),
    .eq_valid_in  (lane_eq_valid[2]),
    .eq_data_out  (eq2_data),
    .eq_valid_out (eq2_valid)
  );

  // LANE 3

  asrc_adc_capture u_capture3 (
    .adc_clk      (adc3_clk),
    .adc_data_in  (adc3_data),
    .adc_data_out (adc_beat[3])
  );

  asrc_channel u_channel3 (
    .core_clk            (core_clk),
    .setting_enable      (setting_enable[3]),
    .setting_loop_enable (setting_loop_enable[3]),
    .setting_kp          (setting_kp[3]),
    .setting_ki          (setting_ki[3]),
    .setting_setpoint    (setting_setpoint[3]),
    .setting_ratio_nom   (setting_ratio_nom[3]),
    .cfg_enable          (cfg_enable[3]),
    .cfg_loop_enable     (cfg_loop_enable[3]),
    .cfg_kp              (cfg_kp[3]),
    .cfg_ki              (cfg_ki[3]),
    .cfg_setpoint        (cfg_setpoint[3]),
    .cfg_ratio_nom       (cfg_ratio_nom[3]),
    .sts_running         (sts_running[3]),
    .sts_locked          (sts_locked[3]),
    .sts_adc_reset       (sts_adc_reset[3]),
    .sts_occupancy       (sts_occupancy[3]),
    .sts_ratio           (sts_ratio[3]),
    .sts_slip_count      (sts_slip_count[3]),
    .status_running      (status_running[3]),
    .status_locked       (status_locked[3]),
    .status_adc_reset    (status_adc_reset[3]),
    .status_occupancy    (status_occupancy[3]),
    .status_ratio        (status_ratio[3]),
    .status_slip_count   (status_slip_count[3]),
    .cm_integ            (cm_integ[3]),
    .cm_eligible         (cm_eligible[3]),
    .integral            (integral[3]),
    .eligible            (eligible[3]),
    .correction          (correction),
    .cm_corr             (cm_corr[3])
  );

  asrc_lane u_lane3 (
    .adc_clk         (adc3_clk),
    .adc_data        (adc_beat[3]),
    .eq_data         (lane_eq_data[3]),
    .eq_valid        (lane_eq_valid[3]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc3_rst_n),
    .cfg_enable      (cfg_enable[3]),
    .cfg_loop_enable (cfg_loop_enable[3]),
    .cfg_kp          (cfg_kp[3]),
    .cfg_ki          (cfg_ki[3]),
    .cfg_setpoint    (cfg_setpoint[3]),
    .cfg_ratio_nom   (cfg_ratio_nom[3]),
    .sts_running     (sts_running[3]),
    .sts_locked      (sts_locked[3]),
    .sts_adc_reset   (sts_adc_reset[3]),
    .sts_occupancy   (sts_occupancy[3]),
    .sts_ratio       (sts_ratio[3]),
    .sts_slip_count  (sts_slip_count[3]),
    .cm_integ        (cm_integ[3]),
    .cm_eligible     (cm_eligible[3]),
    .cm_corr         (cm_corr[3]),
    .scan_en         (scan_enable),
    .test_mode       (test_enable),
    .scan_in         (lane_scan_in[3]),
    .scan_out        (lane_scan_out[3])
  );

  asrc_eq_launch u_launch3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_enable),
    .eq_data_in   (lane_eq_data[3]),
    .eq_valid_in  (lane_eq_valid[3]),
    .eq_data_out  (eq3_data),
    .eq_valid_out (eq3_valid)
  );

  // LANE 4

  asrc_adc_capture u_capture4 (
    .adc_clk      (adc4_clk),
    .adc_data_in  (adc4_data),
    .adc_data_out (adc_beat[4])
  );

  asrc_channel u_channel4 (
    .core_clk            (core_clk),
    .setting_enable      (setting_enable[4]),
    .setting_loop_enable (setting_loop_enable[4]),
    .setting_kp          (setting_kp[4]),
    .setting_ki          (setting_ki[4]),
    .setting_setpoint    (setting_setpoint[4]),
    .setting_ratio_nom   (setting_ratio_nom[4]),
    .cfg_enable          (cfg_enable[4]),
    .cfg_loop_enable     (cfg_loop_enable[4]),
    .cfg_kp              (cfg_kp[4]),
    .cfg_ki              (cfg_ki[4]),
    .cfg_setpoint        (cfg_setpoint[4]),
    .cfg_ratio_nom       (cfg_ratio_nom[4]),
    .sts_running         (sts_running[4]),
    .sts_locked          (sts_locked[4]),
    .sts_adc_reset       (sts_adc_reset[4]),
    .sts_occupancy       (sts_occupancy[4]),
    .sts_ratio           (sts_ratio[4]),
    .sts_slip_count      (sts_slip_count[4]),
    .status_running      (status_running[4]),
    .status_locked       (status_locked[4]),
    .status_adc_reset    (status_adc_reset[4]),
    .status_occupancy    (status_occupancy[4]),
    .status_ratio        (status_ratio[4]),
    .status_slip_count   (status_slip_count[4]),
    .cm_integ            (cm_integ[4]),
    .cm_eligible         (cm_eligible[4]),
    .integral            (integral[4]),
    .eligible            (eligible[4]),
    .correction          (correction),
    .cm_corr             (cm_corr[4])
  );

  asrc_lane u_lane4 (
    .adc_clk         (adc4_clk),
    .adc_data        (adc_beat[4]),
    .eq_data         (lane_eq_data[4]),
    .eq_valid        (lane_eq_valid[4]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc4_rst_n),
    .cfg_enable      (cfg_enable[4]),
    .cfg_loop_enable (cfg_loop_enable[4]),
    .cfg_kp          (cfg_kp[4]),
    .cfg_ki          (cfg_ki[4]),
    .cfg_setpoint    (cfg_setpoint[4]),
    .cfg_ratio_nom   (cfg_ratio_nom[4]),
    .sts_running     (sts_running[4]),
    .sts_locked      (sts_locked[4]),
    .sts_adc_reset   (sts_adc_reset[4]),
    .sts_occupancy   (sts_occupancy[4]),
    .sts_ratio       (sts_ratio[4]),
    .sts_slip_count  (sts_slip_count[4]),
    .cm_integ        (cm_integ[4]),
    .cm_eligible     (cm_eligible[4]),
    .cm_corr         (cm_corr[4]),
    .scan_en         (scan_enable),
    .test_mode       (test_enable),
    .scan_in         (lane_scan_in[4]),
    .scan_out        (lane_scan_out[4])
  );

  asrc_eq_launch u_launch4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_enable),
    .eq_data_in   (lane_eq_data[4]),
    .eq_valid_in  (lane_eq_valid[4]),
    .eq_data_out  (eq4_data),
    .eq_valid_out (eq4_valid)
  );

  // LANE 5

  asrc_adc_capture u_capture5 (
    .adc_clk      (adc5_clk),
    .adc_data_in  (adc5_data),
    .adc_data_out (adc_beat[5])
  );

  asrc_channel u_channel5 (
    .core_clk            (core_clk),
    .setting_enable      (setting_enable[5]),
    .setting_loop_enable (setting_loop_enable[5]),
    .setting_kp          (setting_kp[5]),
    .setting_ki          (setting_ki[5]),
    .setting_setpoint    (setting_setpoint[5]),
    .setting_ratio_nom   (setting_ratio_nom[5]),
    .cfg_enable          (cfg_enable[5]),
    .cfg_loop_enable     (cfg_loop_enable[5]),
    .cfg_kp              (cfg_kp[5]),
    .cfg_ki              (cfg_ki[5]),
    .cfg_setpoint        (cfg_setpoint[5]),
    .cfg_ratio_nom       (cfg_ratio_nom[5]),
    .sts_running         (sts_running[5]),
    .sts_locked          (sts_locked[5]),
    .sts_adc_reset       (sts_adc_reset[5]),
    .sts_occupancy       (sts_occupancy[5]),
    .sts_ratio           (sts_ratio[5]),
    .sts_slip_count      (sts_slip_count[5]),
    .status_running      (status_running[5]),
    .status_locked       (status_locked[5]),
    .status_adc_reset    (status_adc_reset[5]),
    .status_occupancy    (status_occupancy[5]),
    .status_ratio        (status_ratio[5]),
    .status_slip_count   (status_slip_count[5]),
    .cm_integ            (cm_integ[5]),
    .cm_eligible         (cm_eligible[5]),
    .integral            (integral[5]),
    .eligible            (eligible[5]),
    .correction          (correction),
    .cm_corr             (cm_corr[5])
  );

  asrc_lane u_lane5 (
    .adc_clk         (adc5_clk),
    .adc_data        (adc_beat[5]),
    .eq_data         (lane_eq_data[5]),
    .eq_valid        (lane_eq_valid[5]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc5_rst_n),
    .cfg_enable      (cfg_enable[5]),
    .cfg_loop_enable (cfg_loop_enable[5]),
    .cfg_kp          (cfg_kp[5]),
    .cfg_ki          (cfg_ki[5]),
    .cfg_setpoint    (cfg_setpoint[5]),
    .cfg_ratio_nom   (cfg_ratio_nom[5]),
    .sts_running     (sts_running[5]),
    .sts_locked      (sts_locked[5]),
    .sts_adc_reset   (sts_adc_reset[5]),
    .sts_occupancy   (sts_occupancy[5]),
    .sts_ratio       (sts_ratio[5]),
    .sts_slip_count  (sts_slip_count[5]),
    .cm_integ        (cm_integ[5]),
    .cm_eligible     (cm_eligible[5]),
    .cm_corr         (cm_corr[5]),
    .scan_en         (scan_enable),
    .test_mode       (test_enable),
    .scan_in         (lane_scan_in[5]),
    .scan_out        (lane_scan_out[5])
  );

  asrc_eq_launch u_launch5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_enable),
    .eq_data_in   (lane_eq_data[5]),
    .eq_valid_in  (lane_eq_valid[5]),
    .eq_data_out  (eq5_data),
    .eq_valid_out (eq5_valid)
  );

  // LANE 6

  asrc_adc_capture u_capture6 (
    .adc_clk      (adc6_clk),
    .adc_data_in  (adc6_data),
    .adc_data_out (adc_beat[6])
  );

  asrc_channel u_channel6 (
    .core_clk            (core_clk),
    .setting_enable      (setting_enable[6]),
    .setting_loop_enable (setting_loop_enable[6]),
    .setting_kp          (setting_kp[6]),
    .setting_ki          (setting_ki[6]),
    .setting_setpoint    (setting_setpoint[6]),
    .setting_ratio_nom   (setting_ratio_nom[6]),
    .cfg_enable          (cfg_enable[6]),
    .cfg_loop_enable     (cfg_loop_enable[6]),
    .cfg_kp              (cfg_kp[6]),
    .cfg_ki              (cfg_ki[6]),
    .cfg_setpoint        (cfg_setpoint[6]),
    .cfg_ratio_nom       (cfg_ratio_nom[6]),
    .sts_running         (sts_running[6]),
    .sts_locked          (sts_locked[6]),
    .sts_adc_reset       (sts_adc_reset[6]),
    .sts_occupancy       (sts_occupancy[6]),
    .sts_ratio           (sts_ratio[6]),
    .sts_slip_count      (sts_slip_count[6]),
    .status_running      (status_running[6]),
    .status_locked       (status_locked[6]),
    .status_adc_reset    (status_adc_reset[6]),
    .status_occupancy    (status_occupancy[6]),
    .status_ratio        (status_ratio[6]),
    .status_slip_count   (status_slip_count[6]),
    .cm_integ            (cm_integ[6]),
    .cm_eligible         (cm_eligible[6]),
    .integral            (integral[6]),
    .eligible            (eligible[6]),
    .correction          (correction),
    .cm_corr             (cm_corr[6])
  );

  asrc_lane u_lane6 (
    .adc_clk         (adc6_clk),
    .adc_data        (adc_beat[6]),
    .eq_data         (lane_eq_data[6]),
    .eq_valid        (lane_eq_valid[6]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc6_rst_n),
    .cfg_enable      (cfg_enable[6]),
    .cfg_loop_enable (cfg_loop_enable[6]),
    .cfg_kp          (cfg_kp[6]),
    .cfg_ki          (cfg_ki[6]),
    .cfg_setpoint    (cfg_setpoint[6]),
    .cfg_ratio_nom   (cfg_ratio_nom[6]),
    .sts_running     (sts_running[6]),
    .sts_locked      (sts_locked[6]),
    .sts_adc_reset   (sts_adc_reset[6]),
    .sts_occupancy   (sts_occupancy[6]),
    .sts_ratio       (sts_ratio[6]),
    .sts_slip_count  (sts_slip_count[6]),
    .cm_integ        (cm_integ[6]),
    .cm_eligible     (cm_eligible[6]),
    .cm_corr         (cm_corr[6]),
    .scan_en         (scan_enable),
    .test_mode       (test_enable),
    .scan_in         (lane_scan_in[6]),
    .scan_out        (lane_scan_out[6])
  );

  asrc_eq_launch u_launch6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_enable),
    .eq_data_in   (lane_eq_data[6]),
    .eq_valid_in  (lane_eq_valid[6]),
    .eq_data_out  (eq6_data),
    .eq_valid_out (eq6_valid)
  );

  // LANE 7

  asrc_adc_capture u_capture7 (
    .adc_clk      (adc7_clk),
    .adc_data_in  (adc7_data),
    .adc_data_out (adc_beat[7])
  );

  asrc_channel u_channel7 (
    .core_clk            (core_clk),
    .setting_enable      (setting_enable[7]),
    .setting_loop_enable (setting_loop_enable[7]),
    .setting_kp          (setting_kp[7]),
    .setting_ki          (setting_ki[7]),
    .setting_setpoint    (setting_setpoint[7]),
    .setting_ratio_nom   (setting_ratio_nom[7]),
    .cfg_enable          (cfg_enable[7]),
    .cfg_loop_enable     (cfg_loop_enable[7]),
    .cfg_kp              (cfg_kp[7]),
    .cfg_ki              (cfg_ki[7]),
    .cfg_setpoint        (cfg_setpoint[7]),
    .cfg_ratio_nom       (cfg_ratio_nom[7]),
    .sts_running         (sts_running[7]),
    .sts_locked          (sts_locked[7]),
    .sts_adc_reset       (sts_adc_reset[7]),
    .sts_occupancy       (sts_occupancy[7]),
    .sts_ratio           (sts_ratio[7]),
    .sts_slip_count      (sts_slip_count[7]),
    .status_running      (status_running[7]),
    .status_locked       (status_locked[7]),
    .status_adc_reset    (status_adc_reset[7]),
    .status_occupancy    (status_occupancy[7]),
    .status_ratio        (status_ratio[7]),
    .status_slip_count   (status_slip_count[7]),
    .cm_integ            (cm_integ[7]),
    .cm_eligible         (cm_eligible[7]),
    .integral            (integral[7]),
    .eligible            (eligible[7]),
    .correction          (correction),
    .cm_corr             (cm_corr[7])
  );

  asrc_lane u_lane7 (
    .adc_clk         (adc7_clk),
    .adc_data        (adc_beat[7]),
    .eq_data         (lane_eq_data[7]),
    .eq_valid        (lane_eq_valid[7]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .adc_rst_n       (adc7_rst_n),
    .cfg_enable      (cfg_enable[7]),
    .cfg_loop_enable (cfg_loop_enable[7]),
    .cfg_kp          (cfg_kp[7]),
    .cfg_ki          (cfg_ki[7]),
    .cfg_setpoint    (cfg_setpoint[7]),
    .cfg_ratio_nom   (cfg_ratio_nom[7]),
    .sts_running     (sts_running[7]),
    .sts_locked      (sts_locked[7]),
    .sts_adc_reset   (sts_adc_reset[7]),
    .sts_occupancy   (sts_occupancy[7]),
    .sts_ratio       (sts_ratio[7]),
    .sts_slip_count  (sts_slip_count[7]),
    .cm_integ        (cm_integ[7]),
    .cm_eligible     (cm_eligible[7]),
    .cm_corr         (cm_corr[7]),
    .scan_en         (scan_enable),
    .test_mode       (test_enable),
    .scan_in         (lane_scan_in[7]),
    .scan_out        (lane_scan_out[7])
  );

  asrc_eq_launch u_launch7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_enable),
    .eq_data_in   (lane_eq_data[7]),
    .eq_valid_in  (lane_eq_valid[7]),
    .eq_data_out  (eq7_data),
    .eq_valid_out (eq7_valid)
  );

endmodule
