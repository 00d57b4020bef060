// Input registers of the lane settings and the common-mode correction.

module asrc_lane_settings (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic        cfg_loop_enable,
  input  logic [4:0]  cfg_kp,
  input  logic [4:0]  cfg_ki,
  input  logic [10:0] cfg_setpoint,
  input  logic [31:0] cfg_ratio_nom,
  input  logic [27:0] cm_corr,
  output logic        enable,
  output logic        loop_enable,
  output logic        loop_enable_next,
  output logic [4:0]  kp,
  output logic [4:0]  ki,
  output logic [10:0] setpoint,
  output logic [31:0] ratio_nominal,
  output logic [27:0] correction
);

  localparam int SETTING_BITS = 55;

  logic [SETTING_BITS-1:0] setting_in;
  logic [SETTING_BITS-1:0] setting;
  logic                    setting_load;
  logic                    setting_clock;
  logic                    correction_load;
  logic                    correction_clock;

  // SETTINGS
  // The registers load only when the port value differs, and in every reset
  // cycle so that they never start from an unknown value.
  assign setting_in = {cfg_enable, cfg_loop_enable, cfg_kp, cfg_ki, cfg_setpoint, cfg_ratio_nom};
  assign setting_load = !reset_n || (setting_in != setting);

  asrc_clock_gate u_setting_gate (
    .clock       (core_clk),
    .enable      (setting_load),
    .scan_en     (scan_en),
    .gated_clock (setting_clock)
  );

  always_ff @(posedge setting_clock) begin
    setting <= setting_in;
  end

  assign {enable, loop_enable, kp, ki, setpoint, ratio_nominal} = setting;

  // The register takes the port value at every edge, so this is its next value.
  assign loop_enable_next = cfg_loop_enable;

  // COMMON-MODE CORRECTION
  assign correction_load = !reset_n || (cm_corr != correction);

  asrc_clock_gate u_correction_gate (
    .clock       (core_clk),
    .enable      (correction_load),
    .scan_en     (scan_en),
    .gated_clock (correction_clock)
  );

  always_ff @(posedge correction_clock) begin
    correction <= cm_corr;
  end

endmodule
