`timescale 1ns / 1fs

// The register bank alone, driven at its request inputs as the link drives it:
// request_valid high for one edge per request, and the other fields holding
// the last request in between and through an AXI reset. CM_CTRL must take a
// write to 0x004 on the edge at which the request reaches the bank, byte by
// byte under the strobes and with cm_shift clamped, and must not change on
// any other edge: reads of 0x004 (whatever data and strobes they carry),
// writes elsewhere, idle edges, and the edges after an AXI reset.

module asrc_register_bank_cm_ctrl_tb;

  localparam real AXI_PERIOD = 1.48148;
  localparam int RESET_CYCLES = 16;
  localparam int REQUESTS = 6000;
  localparam int RESETS = 40;

  // CLOCK
  logic axi_clk = 1'b0;

  always #(AXI_PERIOD / 2.0) axi_clk = !axi_clk;

  // DEVICE
  logic             axi_rst_n = 1'b0;
  logic             request_valid = 1'b0;
  logic             request_write = 1'b0;
  logic [11:0]      request_address = '0;
  logic [31:0]      request_data = '0;
  logic [3:0]       request_strobe = '0;
  logic             response_valid;
  logic             response_error;
  logic [31:0]      response_data;
  logic [7:0]       setting_enable;
  logic [7:0]       setting_loop_enable;
  logic [7:0][4:0]  setting_kp;
  logic [7:0][4:0]  setting_ki;
  logic [7:0][10:0] setting_setpoint;
  logic [7:0][31:0] setting_ratio_nom;
  logic             setting_cm_enable;
  logic [3:0]       setting_cm_shift;

  asrc_register_bank dut (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe      (request_strobe),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_data       (response_data),
    .setting_enable      (setting_enable),
    .setting_loop_enable (setting_loop_enable),
    .setting_kp          (setting_kp),
    .setting_ki          (setting_ki),
    .setting_setpoint    (setting_setpoint),
    .setting_ratio_nom   (setting_ratio_nom),
    .setting_cm_enable   (setting_cm_enable),
    .setting_cm_shift    (setting_cm_shift),
    .status_running      ('0),
    .status_locked       ('0),
    .status_adc_reset    ('0),
    .status_occupancy    ('0),
    .status_ratio        ('0),
    .status_slip_count   ('0),
    .status_integral     ('0),
    .status_cm_corr      ('0)
  );

  // REFERENCE
  logic       model_enable = 1'b0;
  logic [3:0] model_shift = 4'd8;
  logic       model_known = 1'b0;

  function automatic logic [3:0] clamp_shift(logic [3:0] value);
    return (value < 4'd7) ? 4'd7 : ((value > 4'd12) ? 4'd12 : value);
  endfunction

  function automatic logic [31:0] cm_ctrl_word();
    return {20'h00000, model_shift, 7'h00, model_enable};
  endfunction

  // CHECKS
  int errors = 0;
  int edge_count = 0;
  int writes_here = 0;
  int changes = 0;
  int reads_here = 0;
  int other_requests = 0;
  int reset_edges = 0;
  int released_reset_count = 0;
  bit expect_read = 1'b0;
  logic [31:0] expect_read_data;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("edge %0d: %s", edge_count, message);
    end
  endfunction

  // The bank's reset follows axi_rst_n through two edges.
  logic [1:0] reset_history = 2'b00;

  always @(posedge axi_clk) begin
    logic       old_enable;
    logic [3:0] old_shift;
    logic       bank_in_reset;
    logic [31:0] merged;
    edge_count++;
    bank_in_reset = !(reset_history[1] && reset_history[0] && axi_rst_n);
    reset_history = {reset_history[0], axi_rst_n};
    old_enable = model_enable;
    old_shift = model_shift;

    // Model in front of the edge
    if (bank_in_reset) begin
      model_enable = 1'b0;
      model_shift = 4'd8;
      reset_edges++;
      // The first edge only settles the synchronizer from its unknown start.
      model_known = reset_edges > 1;
    end else if (request_valid && request_write && request_address == 12'h004) begin
      merged = cm_ctrl_word();
      for (int b = 0; b < 4; b++) begin
        if (request_strobe[b]) begin
          merged[8*b +: 8] = request_data[8*b +: 8];
        end
      end
      model_enable = merged[0];
      model_shift = clamp_shift(merged[11:8]);
      writes_here++;
      changes += (model_enable != old_enable) || (model_shift != old_shift);
    end else if (request_valid && !request_write && request_address == 12'h004) begin
      reads_here++;
    end else if (request_valid) begin
      other_requests++;
    end
    expect_read = !bank_in_reset && request_valid && !request_write && request_address == 12'h004;
    expect_read_data = {20'h00000, old_shift, 7'h00, old_enable};

    // Outputs after the edge
    #(AXI_PERIOD / 4.0);
    if (model_known && (setting_cm_enable !== model_enable || setting_cm_shift !== model_shift)) begin
      fail($sformatf("CM_CTRL enable %b shift %0d, expected %b and %0d (request valid %b write %b at 0x%03h, strobe %b)",
        setting_cm_enable, setting_cm_shift, model_enable, model_shift, request_valid, request_write, request_address,
        request_strobe));
    end
    if (expect_read && (response_valid !== 1'b1 || response_error !== 1'b0 || response_data !== expect_read_data)) begin
      fail($sformatf("read of CM_CTRL returned %b/%b/0x%08h, expected 1/0/0x%08h", response_valid, response_error,
        response_data, expect_read_data));
    end
  end

  // LINK DRIVER
  // A request holds request_valid for one edge; the fields stay until the next.
  task automatic send(logic write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    @(negedge axi_clk);
    request_valid = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    @(negedge axi_clk);
    request_valid = 1'b0;
    repeat ($urandom_range(3)) @(negedge axi_clk);
  endtask

  // Addresses that share bits with 0x004, and the other global registers
  function automatic logic [11:0] other_address();
    case ($urandom_range(7))
      0: return 12'h000;
      1: return 12'h008;
      2: return 12'h00C;
      3: return 12'h005;
      4: return 12'h104 + 12'($urandom_range(7) << 5);
      5: return 12'h404;
      6: return 12'h084;
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic random_request();
    logic [31:0] data;
    logic [3:0] strobe;
    case ($urandom_range(5))
      0, 1: begin
        // Write to CM_CTRL, every strobe pattern and every cm_shift value
        data = $urandom;
        data[11:8] = 4'($urandom_range(15));
        data[0] = $urandom_range(1);
        send(1'b1, 12'h004, data, 4'($urandom_range(15)));
      end
      2: begin
        // Read of CM_CTRL as the slave sends it: strobe 0, the last write's data
        send(1'b0, 12'h004, request_data, 4'b0000);
      end
      3: begin
        // Read of CM_CTRL carrying data and strobes, which the bank ignores
        data = $urandom;
        data[11:8] = 4'($urandom_range(15));
        data[0] = !model_enable;
        strobe = 4'($urandom_range(1, 15));
        send(1'b0, 12'h004, data, strobe);
      end
      4: begin
        data = $urandom;
        data[0] = !model_enable;
        send(1'b1, other_address(), data, 4'($urandom_range(1, 15)));
      end
      default: begin
        send(1'b0, other_address(), request_data, 4'b0000);
      end
    endcase
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    for (int round = 0; round < RESETS; round++) begin
      for (int count = 0; count < REQUESTS / RESETS; count++) begin
        random_request();
      end

      // An AXI reset with the link holding a write to 0x004, or a read of it,
      // that would change CM_CTRL if taken again
      send(round % 2 == 0, 12'h004, {20'h00000, 4'd12 - 4'(round % 5), 7'h00, 1'b1}, 4'b0011);
      repeat ($urandom_range(4)) @(negedge axi_clk);
      axi_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge axi_clk);
      axi_rst_n = 1'b1;
      released_reset_count++;
      repeat (8) @(negedge axi_clk);
    end
    repeat (4) @(negedge axi_clk);
    $display("%0d writes to CM_CTRL (%0d changed it), %0d reads of it, %0d other requests, %0d resets", writes_here,
      changes, reads_here, other_requests, released_reset_count);
    if (writes_here == 0 || changes == 0 || reads_here == 0 || other_requests == 0) begin
      fail("a kind of request was never sent");
    end
    if (errors == 0) begin
      $display("BANK CM CTRL PASS");
    end else begin
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
