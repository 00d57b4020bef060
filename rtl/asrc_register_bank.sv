// Register bank in the south band, holding the lane and tracker settings and a copy of the status.

module asrc_register_bank (
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  // Request and response link
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [11:0]      request_address,
  input  logic [31:0]      request_data,
  input  logic [3:0]       request_strobe,
  output logic             response_valid,
  output logic             response_error,
  output logic [31:0]      response_data,

  // Settings
  output logic [7:0]       setting_enable,
  output logic [7:0]       setting_loop_enable,
  output logic [7:0][4:0]  setting_kp,
  output logic [7:0][4:0]  setting_ki,
  output logic [7:0][10:0] setting_setpoint,
  output logic [7:0][31:0] setting_ratio_nom,
  output logic             setting_cm_enable,
  output logic [3:0]       setting_cm_shift,

  // Status from the channels and the tracker (core_clk)
  input  logic [7:0]       status_running,
  input  logic [7:0]       status_locked,
  input  logic [7:0]       status_adc_reset,
  input  logic [7:0][12:0] status_occupancy,
  input  logic [7:0][31:0] status_ratio,
  input  logic [7:0][15:0] status_slip_count,
  input  logic [7:0][27:0] status_integral,
  input  logic [27:0]      status_cm_corr
);

  localparam logic [31:0] ID_VALUE = 32'h4153_5243;
  localparam logic [31:0] RATIO_NOM_RESET = 32'h7DED_097B;
  localparam logic [4:0]  KP_RESET = 5'd19;
  localparam logic [4:0]  KI_RESET = 5'd9;
  localparam logic [10:0] SETPOINT_RESET = 11'd1024;
  localparam logic [3:0]  CM_SHIFT_RESET = 4'd8;

  // RESET

  logic reset_n;

  asrc_reset_sync u_reset_sync (
    .clock        (axi_clk),
    .reset_n      (axi_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (reset_n)
  );

  // FIELD FUNCTIONS

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_word, input logic [31:0] new_word, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_word[8*b +: 8] : old_word[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic [4:0] clamp_kp(input logic [4:0] value);
    if (value < 5'd17) begin
      return 5'd17;
    end
    if (value > 5'd21) begin
      return 5'd21;
    end
    return value;
  endfunction

  function automatic logic [4:0] clamp_ki(input logic [4:0] value);
    if (value < 5'd4) begin
      return 5'd4;
    end
    if (value > 5'd9) begin
      return 5'd9;
    end
    return value;
  endfunction

  function automatic logic [10:0] clamp_setpoint(input logic [10:0] value);
    if (value < 11'd256) begin
      return 11'd256;
    end
    if (value > 11'd1792) begin
      return 11'd1792;
    end
    return value;
  endfunction

  function automatic logic [3:0] clamp_cm_shift(input logic [3:0] value);
    if (value < 4'd7) begin
      return 4'd7;
    end
    if (value > 4'd12) begin
      return 4'd12;
    end
    return value;
  endfunction

  // ADDRESS DECODE

  logic       global_space;
  logic       lane_space;
  logic [2:0] lane_index;
  logic [4:0] lane_offset;
  logic       mapped;
  logic       write;

  assign global_space = request_address[11:4] == 8'h00;
  assign lane_space = request_address[11:8] == 4'h1;
  assign lane_index = request_address[7:5];
  assign lane_offset = request_address[4:0];
  assign mapped = (request_address[1:0] == 2'b00) & (global_space | (lane_space & (lane_offset[4:2] != 3'd7)));
  assign write = request_valid & request_write;

  // TRACKER SETTINGS

  logic        cm_ctrl_clk;
  logic        cm_ctrl_write;
  logic [31:0] cm_ctrl_word;
  logic [31:0] cm_ctrl_merged;

  assign cm_ctrl_write = write & (request_address == 12'h004);
  assign cm_ctrl_word = {20'h00000, setting_cm_shift, 7'h00, setting_cm_enable};
  assign cm_ctrl_merged = merge_bytes(cm_ctrl_word, request_data, request_strobe);

  asrc_clock_gate u_cm_ctrl_gate (
    .clock       (axi_clk),
    .enable      (cm_ctrl_write | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (cm_ctrl_clk)
  );

  always_ff @(posedge cm_ctrl_clk) begin
    if (!reset_n) begin
      setting_cm_enable <= 1'b0;
      setting_cm_shift <= CM_SHIFT_RESET;
    end else begin
      setting_cm_enable <= cm_ctrl_merged[0];
      setting_cm_shift <= clamp_cm_shift(cm_ctrl_merged[11:8]);
    end
  end

  // LANE SETTINGS

  logic [7:0][31:0] lane_ctrl_word;
  logic [7:0][31:0] lane_setpoint_word;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    logic        lane_write;
    logic        ctrl_clk;
    logic        setpoint_clk;
    logic        ratio_clk;
    logic [31:0] ctrl_merged;
    logic [31:0] setpoint_merged;
    logic [31:0] ratio_merged;
    logic        enable;
    logic        loop_enable;
    logic [4:0]  kp;
    logic [4:0]  ki;
    logic [10:0] setpoint;
    logic [31:0] ratio_nom;

    assign lane_write = write & lane_space & (lane_index == n);
    assign lane_ctrl_word[n] = {11'h000, ki, 3'h0, kp, 6'h00, loop_enable, enable};
    assign lane_setpoint_word[n] = {21'h000000, setpoint};
    assign ctrl_merged = merge_bytes(lane_ctrl_word[n], request_data, request_strobe);
    assign setpoint_merged = merge_bytes(lane_setpoint_word[n], request_data, request_strobe);
    assign ratio_merged = merge_bytes(ratio_nom, request_data, request_strobe);

    // LANE_CTRL
    asrc_clock_gate u_ctrl_gate (
      .clock       (axi_clk),
      .enable      ((lane_write & (lane_offset == 5'h00)) | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
      if (!reset_n) begin
        enable <= 1'b0;
        loop_enable <= 1'b1;
        kp <= KP_RESET;
        ki <= KI_RESET;
      end else begin
        enable <= ctrl_merged[0];
        loop_enable <= ctrl_merged[1];
        kp <= clamp_kp(ctrl_merged[12:8]);
        ki <= clamp_ki(ctrl_merged[20:16]);
      end
    end

    // LANE_SETPOINT
    asrc_clock_gate u_setpoint_gate (
      .clock       (axi_clk),
      .enable      ((lane_write & (lane_offset == 5'h04)) | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (setpoint_clk)
    );

    always_ff @(posedge setpoint_clk) begin
      if (!reset_n) begin
        setpoint <= SETPOINT_RESET;
      end else begin
        setpoint <= clamp_setpoint(setpoint_merged[10:0]);
      end
    end

    // LANE_RATIO_NOM
    asrc_clock_gate u_ratio_gate (
      .clock       (axi_clk),
      .enable      ((lane_write & (lane_offset == 5'h08)) | ~reset_n),
      .scan_en     (scan_en),
      .gated_clock (ratio_clk)
    );

    always_ff @(posedge ratio_clk) begin
      if (!reset_n) begin
        ratio_nom <= RATIO_NOM_RESET;
      end else begin
        ratio_nom <= ratio_merged;
      end
    end

    assign setting_enable[n] = enable;
    assign setting_loop_enable[n] = loop_enable;
    assign setting_kp[n] = kp;
    assign setting_ki[n] = ki;
    assign setting_setpoint[n] = setpoint;
    assign setting_ratio_nom[n] = ratio_nom;
  end

  // STATUS COPY

  // Sampled on every axi_clk edge from the core-domain channel registers.
  // The two clocks share edges, so these are ordinary synchronous paths.
  logic [7:0]       copy_running;
  logic [7:0]       copy_locked;
  logic [7:0]       copy_adc_reset;
  logic [7:0][12:0] copy_occupancy;
  logic [7:0][31:0] copy_ratio;
  logic [7:0][15:0] copy_slip_count;
  logic [7:0][27:0] copy_integral;
  logic [27:0]      copy_cm_corr;

  always_ff @(posedge axi_clk) begin
    copy_running <= status_running;
    copy_locked <= status_locked;
    copy_adc_reset <= status_adc_reset;
    copy_occupancy <= status_occupancy;
    copy_ratio <= status_ratio;
    copy_slip_count <= status_slip_count;
    copy_integral <= status_integral;
    copy_cm_corr <= status_cm_corr;
  end

  // READ MUX

  logic [31:0] global_read;
  logic [31:0] lane_read;
  logic [31:0] read_data;

  always_comb begin
    case (request_address[3:0])
      4'h0: global_read = ID_VALUE;
      4'h4: global_read = cm_ctrl_word;
      4'h8: global_read = {{4{copy_cm_corr[27]}}, copy_cm_corr};
      4'hC: global_read = {8'h00, copy_adc_reset, copy_locked, copy_running};
      default: global_read = 32'h0000_0000;
    endcase
  end

  always_comb begin
    case (lane_offset)
      5'h00: lane_read = lane_ctrl_word[lane_index];
      5'h04: lane_read = lane_setpoint_word[lane_index];
      5'h08: lane_read = setting_ratio_nom[lane_index];
      5'h0C: lane_read = {3'h0, copy_occupancy[lane_index], 13'h0000, copy_adc_reset[lane_index], copy_locked[lane_index], copy_running[lane_index]};
      5'h10: lane_read = copy_ratio[lane_index];
      5'h14: lane_read = {{4{copy_integral[lane_index][27]}}, copy_integral[lane_index]};
      5'h18: lane_read = {16'h0000, copy_slip_count[lane_index]};
      default: lane_read = 32'h0000_0000;
    endcase
  end

  always_comb begin
    if (global_space) begin
      read_data = global_read;
    end else if (lane_space) begin
      read_data = lane_read;
    end else begin
      read_data = 32'h0000_0000;
    end
  end

  // RESPONSE

  logic response_clk;

  asrc_clock_gate u_response_gate (
    .clock       (axi_clk),
    .enable      (request_valid | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      response_error <= 1'b0;
      response_data <= 32'h0000_0000;
    end else begin
      response_error <= ~mapped;
      response_data <= request_write ? 32'h0000_0000 : read_data;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request_valid;
    end
  end

endmodule
