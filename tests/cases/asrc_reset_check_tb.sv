`timescale 1ns / 1ps

module asrc_reset_check_tb;

  localparam int LANES = 8;
  localparam real CORE_PERIOD = 0.74074;
  localparam real ADC_PERIOD = 1.2047;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  // CLOCKS
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [LANES-1:0] adc_clk = '0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  always @(posedge core_clk) axi_clk <= !axi_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_adc_clock
    initial begin
      #(0.1 * lane);
      forever #(ADC_PERIOD / 2.0) adc_clk[lane] = !adc_clk[lane];
    end
  end

  // STIMULUS
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [LANES-1:0] adc_rst_n = '0;
  logic [191:0] adc_data [LANES];
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;
  logic [119:0] eq_data [LANES];
  logic [LANES-1:0] eq_valid;

  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_data
    always @(posedge adc_clk[lane]) adc_data[lane] <= {6{$urandom}};
  end

  // DEVICE
  asrc dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .adc0_clk      (adc_clk[0]),
    .adc1_clk      (adc_clk[1]),
    .adc2_clk      (adc_clk[2]),
    .adc3_clk      (adc_clk[3]),
    .adc4_clk      (adc_clk[4]),
    .adc5_clk      (adc_clk[5]),
    .adc6_clk      (adc_clk[6]),
    .adc7_clk      (adc_clk[7]),
    .adc0_rst_n    (adc_rst_n[0]),
    .adc1_rst_n    (adc_rst_n[1]),
    .adc2_rst_n    (adc_rst_n[2]),
    .adc3_rst_n    (adc_rst_n[3]),
    .adc4_rst_n    (adc_rst_n[4]),
    .adc5_rst_n    (adc_rst_n[5]),
    .adc6_rst_n    (adc_rst_n[6]),
    .adc7_rst_n    (adc_rst_n[7]),
    .adc0_data     (adc_data[0]),
    .adc1_data     (adc_data[1]),
    .adc2_data     (adc_data[2]),
    .adc3_data     (adc_data[3]),
    .adc4_data     (adc_data[4]),
    .adc5_data     (adc_data[5]),
    .adc6_data     (adc_data[6]),
    .adc7_data     (adc_data[7]),
    .eq0_data      (eq_data[0]),
    .eq1_data      (eq_data[1]),
    .eq2_data      (eq_data[2]),
    .eq3_data      (eq_data[3]),
    .eq4_data      (eq_data[4]),
    .eq5_data      (eq_data[5]),
    .eq6_data      (eq_data[6]),
    .eq7_data      (eq_data[7]),
    .eq0_valid     (eq_valid[0]),
    .eq1_valid     (eq_valid[1]),
    .eq2_valid     (eq_valid[2]),
    .eq3_valid     (eq_valid[3]),
    .eq4_valid     (eq_valid[4]),
    .eq5_valid     (eq_valid[5]),
    .eq6_valid     (eq_valid[6]),
    .eq7_valid     (eq_valid[7]),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'h000),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'h000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // Every handshake and valid output of the block, and the equalizer data,
  // which the specification holds at zero while not valid.
  function automatic bit controls_known();
    bit known;
    known = !$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, eq_valid, scan_out});
    for (int lane = 0; lane < LANES; lane++) begin
      known = known && !$isunknown(eq_data[lane]);
    end
    return known;
  endfunction

  // SEQUENCE
  // All resets are held for their minimum length from an unknown start, then
  // released mid-cycle; from the first core edge after the release every
  // control output must be known.
  int errors = 0;

  initial begin
    repeat (RESET_CYCLES + 2) @(posedge adc_clk[LANES-1]);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    adc_rst_n = '1;
    repeat (CHECK_CYCLES) begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4.0);
      if (!controls_known()) begin
        errors++;
        if (errors <= 5) begin
          $display("unknown control output at %0t: ready %b%b%b valid %b%b eq_valid %b", $time, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, eq_valid);
        end
      end
    end
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output", errors);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
