// Core-domain registers in the channel beside a lane's north edge, on its settings, status and common-mode ports.

module asrc_channel (
  input  logic        core_clk,

  // Settings, bank to lane
  input  logic        setting_enable,
  input  logic        setting_loop_enable,
  input  logic [4:0]  setting_kp,
  input  logic [4:0]  setting_ki,
  input  logic [10:0] setting_setpoint,
  input  logic [31:0] setting_ratio_nom,
  output logic        cfg_enable,
  output logic        cfg_loop_enable,
  output logic [4:0]  cfg_kp,
  output logic [4:0]  cfg_ki,
  output logic [10:0] cfg_setpoint,
  output logic [31:0] cfg_ratio_nom,

  // Status, lane to bank
  input  logic        sts_running,
  input  logic        sts_locked,
  input  logic        sts_adc_reset,
  input  logic [12:0] sts_occupancy,
  input  logic [31:0] sts_ratio,
  input  logic [15:0] sts_slip_count,
  output logic        status_running,
  output logic        status_locked,
  output logic        status_adc_reset,
  output logic [12:0] status_occupancy,
  output logic [31:0] status_ratio,
  output logic [15:0] status_slip_count,

  // Common mode, lane to tracker and back
  input  logic [27:0] cm_integ,
  input  logic        cm_eligible,
  output logic [27:0] integral,
  output logic        eligible,
  input  logic [27:0] correction,
  output logic [27:0] cm_corr
);

  // These registers carry no reset. Each follows a source that is itself
  // reset (the bank, the lane or the tracker) one edge later.

  // SETTINGS
  always_ff @(posedge core_clk) begin
    cfg_enable <= setting_enable;
    cfg_loop_enable <= setting_loop_enable;
    cfg_kp <= setting_kp;
    cfg_ki <= setting_ki;
    cfg_setpoint <= setting_setpoint;
    cfg_ratio_nom <= setting_ratio_nom;
  end

  // STATUS
  always_ff @(posedge core_clk) begin
    status_running <= sts_running;
    status_locked <= sts_locked;
    status_adc_reset <= sts_adc_reset;
    status_occupancy <= sts_occupancy;
    status_ratio <= sts_ratio;
    status_slip_count <= sts_slip_count;
  end

  // COMMON MODE
  always_ff @(posedge core_clk) begin
    integral <= cm_integ;
    eligible <= cm_eligible;
    cm_corr <= correction;
  end

endmodule
