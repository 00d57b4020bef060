`timescale 1ns / 1fs

// The AXI4-Lite slave alone, with random back-pressure on s_axi_bready and
// s_axi_rready and random gaps on the address and data channels. A model of
// the request link and the bank answers each request after 1 to 12 edges from
// a small memory, and answers SLVERR at 0xF00 and above.
// Every response must stay valid and unchanged until its handshake, every
// request must give exactly one response, in the order that the slave took
// the requests (a write on the edge that completes it, a tie to the write),
// and no request may reach the link while an earlier response waits.

module asrc_axi_slave_tb;

  localparam real AXI_PERIOD = 1.48148;
  localparam int RESET_CYCLES = 16;
  localparam int REQUESTS = 3000;
  localparam int MAX_LATENCY = 12;
  localparam int TIMEOUT_EDGES = 2000;

  // CLOCK
  logic axi_clk = 1'b0;

  always #(AXI_PERIOD / 2.0) axi_clk = !axi_clk;

  // DEVICE
  logic        axi_rst_n = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        response_valid = 1'b0;
  logic        response_error = 1'b0;
  logic [31:0] response_data = '0;

  asrc_axi_slave dut (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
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
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("edge %0d: %s", edge_count, message);
    end
  endfunction

  // ACCEPTED REQUESTS
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          edge_taken;
  } request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  resp;
  } response_t;

  request_t address_writes [$];
  request_t write_data [$];
  request_t reads [$];
  response_t expected_b [$];
  response_t expected_r [$];
  logic [31:0] memory [logic [11:0]];
  int edge_count = 0;
  int writes_issued = 0;
  int reads_issued = 0;
  int b_handshakes = 0;
  int r_handshakes = 0;
  int b_held = 0;
  int r_held = 0;
  int aw_taken = 0;
  int w_taken = 0;
  int ar_taken = 0;
  int both_waiting = 0;
  int same_edge = 0;

  // LINK AND BANK MODEL
  // One response in the link at a time; responses_waiting counts those that
  // the link has given the slave and the master has not taken yet.
  int latency_left = -1;
  response_t link_response;
  int responses_waiting = 0;

  function automatic logic [31:0] merge_bytes(logic [31:0] old_word, logic [31:0] new_word, logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        old_word[8*b +: 8] = new_word[8*b +: 8];
      end
    end
    return old_word;
  endfunction

  function automatic logic [31:0] stored(logic [11:0] address);
    return memory.exists(address) ? memory[address] : 32'h0000_0000;
  endfunction

  // The oldest accepted write, complete once both halves are in
  function automatic int write_edge();
    if (address_writes.size() == 0 || write_data.size() == 0) begin
      return -1;
    end
    return (address_writes[0].edge_taken > write_data[0].edge_taken) ? address_writes[0].edge_taken : write_data[0].edge_taken;
  endfunction

  task automatic link_request();
    int complete_edge;
    bit expect_write;
    request_t address_write;
    request_t data_write;
    request_t read;
    response_t response;
    if (latency_left >= 0 || responses_waiting > 0) begin
      fail($sformatf("request to 0x%03h reached the link while an earlier response waits", request_address));
    end
    complete_edge = write_edge();
    if (complete_edge < 0 && reads.size() == 0) begin
      fail("request reached the link with none accepted");
      return;
    end
    if (complete_edge >= 0 && reads.size() > 0) begin
      both_waiting++;
      same_edge += complete_edge == reads[0].edge_taken;
    end
    expect_write = complete_edge >= 0 && (reads.size() == 0 || complete_edge <= reads[0].edge_taken);
    if (request_write !== expect_write) begin
      fail($sformatf("request_write %b, expected %b (write complete at edge %0d, read taken at edge %0d)", request_write,
        expect_write, complete_edge, reads.size() > 0 ? reads[0].edge_taken : -1));
    end
    if (request_write) begin
      if (complete_edge < 0) begin
        fail("write request without an accepted write");
        return;
      end
      address_write = address_writes.pop_front();
      data_write = write_data.pop_front();
      if (request_address !== address_write.address || request_data !== data_write.data
          || request_strobe !== data_write.strobe) begin
        fail($sformatf("write request 0x%03h 0x%08h strobe %b, expected 0x%03h 0x%08h strobe %b", request_address,
          request_data, request_strobe, address_write.address, data_write.data, data_write.strobe));
      end
      response.data = 32'h0000_0000;
      response.resp = (address_write.address[11:8] == 4'hF) ? 2'b10 : 2'b00;
      if (response.resp == 2'b00) begin
        memory[address_write.address] = merge_bytes(stored(address_write.address), data_write.data, data_write.strobe);
      end
      expected_b.push_back(response);
      writes_issued++;
    end else begin
      if (reads.size() == 0) begin
        fail("read request without an accepted read");
        return;
      end
      read = reads.pop_front();
      if (request_address !== read.address || request_strobe !== 4'b0000) begin
        fail($sformatf("read request 0x%03h strobe %b, expected 0x%03h strobe 0000", request_address, request_strobe,
          read.address));
      end
      response.resp = (read.address[11:8] == 4'hF) ? 2'b10 : 2'b00;
      response.data = (response.resp == 2'b00) ? stored(read.address) : 32'h0000_0000;
      expected_r.push_back(response);
      reads_issued++;
    end
    link_response = response;
    latency_left = $urandom_range(MAX_LATENCY - 1);
  endtask

  // MONITOR
  // Values are sampled as they stood in front of each edge.
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  bit          aw_done = 1'b0;
  bit          w_done = 1'b0;
  bit          ar_done = 1'b0;

  always @(posedge axi_clk) begin
    response_t want;
    edge_count++;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    if (axi_rst_n) begin
      // Response channels hold until their handshake
      if (last_bvalid && !last_bready) begin
        if (s_axi_bvalid !== 1'b1) begin
          fail("bvalid fell without a handshake");
        end else if (s_axi_bresp !== last_bresp) begin
          fail("bresp changed while bvalid waited");
        end
      end
      if (last_rvalid && !last_rready) begin
        if (s_axi_rvalid !== 1'b1) begin
          fail("rvalid fell without a handshake");
        end else if (s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp) begin
          fail($sformatf("read response changed from 0x%08h/%b to 0x%08h/%b while rvalid waited", last_rdata, last_rresp,
            s_axi_rdata, s_axi_rresp));
        end
      end

      // Handshakes
      if (s_axi_awvalid && s_axi_awready) begin
        address_writes.push_back('{s_axi_awaddr, 32'h0, 4'h0, edge_count});
        aw_done = 1'b1;
        aw_taken++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data.push_back('{12'h000, s_axi_wdata, s_axi_wstrb, edge_count});
        w_done = 1'b1;
        w_taken++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        reads.push_back('{s_axi_araddr, 32'h0, 4'h0, edge_count});
        ar_done = 1'b1;
        ar_taken++;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        b_handshakes++;
        responses_waiting--;
        if (expected_b.size() == 0) begin
          fail("write response without a write request");
        end else begin
          want = expected_b.pop_front();
          if (s_axi_bresp !== want.resp) begin
            fail($sformatf("bresp %b, expected %b", s_axi_bresp, want.resp));
          end
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_handshakes++;
        responses_waiting--;
        if (expected_r.size() == 0) begin
          fail("read response without a read request");
        end else begin
          want = expected_r.pop_front();
          if (s_axi_rdata !== want.data || s_axi_rresp !== want.resp) begin
            fail($sformatf("read response 0x%08h/%b, expected 0x%08h/%b", s_axi_rdata, s_axi_rresp, want.data, want.resp));
          end
        end
      end
      if (s_axi_bvalid && !last_bvalid && !s_axi_bready) begin
        b_held++;
      end
      if (s_axi_rvalid && !last_rvalid && !s_axi_rready) begin
        r_held++;
      end

      // Link
      if (response_valid) begin
        responses_waiting++;
      end
      if (request_valid === 1'b1) begin
        link_request();
      end else if (request_valid !== 1'b0) begin
        fail("request_valid unknown");
      end
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata = s_axi_rdata;
    last_rresp = s_axi_rresp;
  end

  // MASTER AND LINK DRIVERS
  // Changes are made on the falling edge. The ready pressure runs in phases:
  // always ready, half the time, and mostly not ready with long holds. New
  // requests come either at once or sparsely, so that some find the slave
  // idle and meet on one edge.
  int requests_left_aw = 0;
  int requests_left_w = 0;
  int requests_left_ar = 0;
  int pressure = 0;
  int gap = 2;

  function automatic logic [11:0] random_address();
    logic [11:0] address;
    case ($urandom_range(7))
      0: address = 12'hF00 | 12'($urandom_range(15) << 2);
      default: address = 12'($urandom_range(7) << 2);
    endcase
    return address;
  endfunction

  function automatic bit valid_draw();
    return $urandom_range(gap) == 0;
  endfunction

  function automatic bit ready_draw();
    case (pressure)
      0: return 1'b1;
      1: return $urandom_range(1) == 1;
      default: return $urandom_range(9) == 0;
    endcase
  endfunction

  always @(negedge axi_clk) begin
    if (edge_count % 200 == 0) begin
      pressure = $urandom_range(2);
      gap = $urandom_range(1) ? 0 : 30;
    end

    // Write address
    if (aw_done || !s_axi_awvalid) begin
      s_axi_awvalid = 1'b0;
      if (requests_left_aw > 0 && valid_draw()) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = random_address();
        requests_left_aw--;
      end
    end

    // Write data
    if (w_done || !s_axi_wvalid) begin
      s_axi_wvalid = 1'b0;
      if (requests_left_w > 0 && valid_draw()) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom_range(15));
        requests_left_w--;
      end
    end

    // Read address
    if (ar_done || !s_axi_arvalid) begin
      s_axi_arvalid = 1'b0;
      if (requests_left_ar > 0 && valid_draw()) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = random_address();
        requests_left_ar--;
      end
    end

    // Response readiness, also low while no response is offered
    s_axi_bready = ready_draw();
    s_axi_rready = ready_draw();

    // Link response
    response_valid = 1'b0;
    if (latency_left == 0) begin
      response_valid = 1'b1;
      response_error = link_response.resp[1];
      response_data = link_response.data;
    end else begin
      response_data = $urandom;
      response_error = $urandom_range(1);
    end
    if (latency_left >= 0) begin
      latency_left--;
    end
  end

  // SEQUENCE
  initial begin
    int stalled;
    int previous;
    repeat (RESET_CYCLES) @(posedge axi_clk);
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
    requests_left_aw = REQUESTS;
    requests_left_w = REQUESTS;
    requests_left_ar = REQUESTS;
    stalled = 0;
    previous = 0;
    while ((b_handshakes < REQUESTS || r_handshakes < REQUESTS) && stalled < TIMEOUT_EDGES) begin
      @(posedge axi_clk);
      stalled = (b_handshakes + r_handshakes == previous) ? stalled + 1 : 0;
      previous = b_handshakes + r_handshakes;
    end
    repeat (2 * MAX_LATENCY) @(posedge axi_clk);
    if (b_handshakes != REQUESTS || r_handshakes != REQUESTS) begin
      fail($sformatf("%0d write and %0d read responses of %0d each", b_handshakes, r_handshakes, REQUESTS));
    end
    if (writes_issued != b_handshakes || reads_issued != r_handshakes || aw_taken != w_taken || aw_taken != REQUESTS
        || ar_taken != REQUESTS) begin
      fail($sformatf("%0d/%0d/%0d taken, %0d writes and %0d reads issued, %0d and %0d responses", aw_taken, w_taken,
        ar_taken, writes_issued, reads_issued, b_handshakes, r_handshakes));
    end
    if (b_held == 0 || r_held == 0 || same_edge == 0) begin
      fail("no response was held back, or no write and read were taken on one edge");
    end
    $display("%0d writes and %0d reads completed, %0d write and %0d read responses held back", b_handshakes, r_handshakes,
      b_held, r_held);
    $display("%0d issues with a write and a read waiting, %0d of them taken on one edge; %0d errors", both_waiting,
      same_edge, errors);
    if (errors == 0) begin
      $display("AXI BACKPRESSURE PASS");
    end else begin
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
