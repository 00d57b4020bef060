// AXI4-Lite slave in the north band that passes one request at a time to the register bank.

module asrc_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Link to the bank
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  // RESET

  logic reset_n;

  asrc_reset_sync u_reset_sync (
    .clock        (axi_clk),
    .reset_n      (axi_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (reset_n)
  );

  // OUTPUT HOLD

  // The synchronized reset falls as soon as axi_rst_n does, so gating the
  // registered ready and valid with it drops them for the whole reset, not
  // only from the first edge inside it.
  logic address_write_ready;
  logic write_data_ready;
  logic address_read_ready;
  logic write_response_valid;
  logic read_response_valid;

  assign s_axi_awready = address_write_ready & reset_n;
  assign s_axi_wready = write_data_ready & reset_n;
  assign s_axi_arready = address_read_ready & reset_n;
  assign s_axi_bvalid = write_response_valid & reset_n;
  assign s_axi_rvalid = read_response_valid & reset_n;

  // HANDSHAKES

  logic address_write_take;
  logic write_data_take;
  logic address_read_take;
  logic write_response_done;
  logic read_response_done;

  assign address_write_take = s_axi_awvalid & s_axi_awready;
  assign write_data_take = s_axi_wvalid & s_axi_wready;
  assign address_read_take = s_axi_arvalid & s_axi_arready;
  assign write_response_done = s_axi_bvalid & s_axi_bready;
  assign read_response_done = s_axi_rvalid & s_axi_rready;

  // ISSUE ORDER

  // A write counts as accepted once both its address and its data are held.
  // read_first marks a read that was held before the write became complete,
  // so the older request goes first and a tie goes to the write.
  logic address_write_full;
  logic write_data_full;
  logic address_read_full;
  logic read_first;
  logic busy;
  logic write_waiting;
  logic issue_write;
  logic issue_read;
  logic issue;

  assign write_waiting = address_write_full & write_data_full;
  assign issue_write = ~busy & write_waiting & ~(address_read_full & read_first);
  assign issue_read = ~busy & address_read_full & ~issue_write;
  assign issue = issue_write | issue_read;

  // SLICE STATE

  logic address_write_full_next;
  logic write_data_full_next;
  logic address_read_full_next;

  assign address_write_full_next = address_write_take | (address_write_full & ~issue_write);
  assign write_data_full_next = write_data_take | (write_data_full & ~issue_write);
  assign address_read_full_next = address_read_take | (address_read_full & ~issue_read);

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      address_write_full <= 1'b0;
      write_data_full <= 1'b0;
      address_read_full <= 1'b0;
      read_first <= 1'b0;
      address_write_ready <= 1'b0;
      write_data_ready <= 1'b0;
      address_read_ready <= 1'b0;
    end else begin
      address_write_full <= address_write_full_next;
      write_data_full <= write_data_full_next;
      address_read_full <= address_read_full_next;
      read_first <= address_read_full_next & (read_first | (address_read_full & ~write_waiting));
      address_write_ready <= ~address_write_full_next;
      write_data_ready <= ~write_data_full_next;
      address_read_ready <= ~address_read_full_next;
    end
  end

  // WRITE ADDRESS SLICE

  logic        address_write_clk;
  logic [11:0] address_write;

  asrc_clock_gate u_address_write_gate (
    .clock       (axi_clk),
    .enable      (address_write_take),
    .scan_en     (scan_en),
    .gated_clock (address_write_clk)
  );

  always_ff @(posedge address_write_clk) begin
    address_write <= s_axi_awaddr;
  end

  // WRITE DATA SLICE

  logic        write_data_clk;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  asrc_clock_gate u_write_data_gate (
    .clock       (axi_clk),
    .enable      (write_data_take),
    .scan_en     (scan_en),
    .gated_clock (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // READ ADDRESS SLICE

  logic        address_read_clk;
  logic [11:0] address_read;

  asrc_clock_gate u_address_read_gate (
    .clock       (axi_clk),
    .enable      (address_read_take),
    .scan_en     (scan_en),
    .gated_clock (address_read_clk)
  );

  always_ff @(posedge address_read_clk) begin
    address_read <= s_axi_araddr;
  end

  // REQUEST REGISTER

  logic request_clk;

  asrc_clock_gate u_request_gate (
    .clock       (axi_clk),
    .enable      (issue),
    .scan_en     (scan_en),
    .gated_clock (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= issue_write;
    request_address <= issue_write ? address_write : address_read;
    request_data <= write_data;
    request_strobe <= issue_write ? write_strobe : 4'b0000;
  end

  // OUTSTANDING REQUEST

  // The slave stays busy until the master has taken the response, so a
  // second response never meets a full response register.
  logic busy_write;
  logic write_response_arrives;
  logic read_response_arrives;

  assign write_response_arrives = response_valid & busy & busy_write;
  assign read_response_arrives = response_valid & busy & ~busy_write;

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      busy <= 1'b0;
      busy_write <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      busy <= issue | (busy & ~write_response_done & ~read_response_done);
      if (issue) begin
        busy_write <= issue_write;
      end
      write_response_valid <= write_response_arrives | (write_response_valid & ~s_axi_bready);
      read_response_valid <= read_response_arrives | (read_response_valid & ~s_axi_rready);
    end
  end

  // RESPONSE REGISTER

  logic response_clk;
  logic response_capture;
  logic response_slave_error;

  assign response_capture = response_valid & busy;

  asrc_clock_gate u_response_gate (
    .clock       (axi_clk),
    .enable      (response_capture | ~reset_n),
    .scan_en     (scan_en),
    .gated_clock (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      response_slave_error <= 1'b0;
      s_axi_rdata <= 32'h0000_0000;
    end else begin
      response_slave_error <= response_error;
      s_axi_rdata <= response_data;
    end
  end

  assign s_axi_bresp = {response_slave_error, 1'b0};
  assign s_axi_rresp = {response_slave_error, 1'b0};

endmodule
