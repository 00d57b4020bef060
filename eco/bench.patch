--- a/tb/asrc_tb.sv
+++ b/tb/asrc_tb.sv
@@ -172,15 +172,30 @@
   bank_write_t bank_writes [$];
   bit bank_reset_next_edge;
 
+  // LOCK LOSS MIRROR
+  // The bank copies each lane's locked bit on every axi_clk edge, from the lane port as it stood two core
+  // edges before, and sets lock_lost on the edge at which the copy falls. The bank's own release edge is not
+  // specified, so a fall in the first three axi_clk edges with axi_rst_n high leaves the bit free until it
+  // is next cleared, reset or set.
+  localparam int LOCK_HISTORY = 8;
+  localparam int BANK_RELEASE_EDGES = 3;
+  bit locked_history [LANES][LOCK_HISTORY];
+  bit [LANES-1:0] lock_lost_model;
+  bit [LANES-1:0] lock_lost_free;
+  int axi_high_edges;
+  longint lock_fall_edge [LANES];                // last axi_clk edge at which the copy fell
+  longint lock_clear_edge [LANES];               // last axi_clk edge at which a clearing write reached the bank
+
   // RESULTS
   int failures;
+  int failure_limit;                             // failures printed, 1 unless +failures=N
   longint valid_beats [LANES];
   longint window_beats [LANES];
   bit measuring;
 
   // FAILURE AND PASS
   function automatic void fail(string message);
-    if (failures == 0) begin
+    if (failures < failure_limit) begin
       $display("BENCH FAIL %s (test %s, %0t)", message, test_name, $realtime);
     end
     failures++;
@@ -325,11 +340,82 @@
     bit captured;
     longint handshake_edge;
     bit [31:0] status_seen [$];
+    bit [31:0] status_free [$];                  // bits of status_seen that may read either way
   } read_expect_t;
 
   read_expect_t read_expect [$];
 
+  function automatic bit locked_at(int n, longint edge_number);
+    if (edge_number < 1) begin
+      return 1'b0;
+    end
+    return locked_history[n][edge_number % LOCK_HISTORY];
+  endfunction
+
+  // lanes whose lock_lost a write clears: LANE_STATUS with bit 3 and byte 0 written
+  function automatic bit [LANES-1:0] lock_clears(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
+    bit [LANES-1:0] mask;
+    mask = '0;
+    if (address >= ADDR_LANE_BASE && address < ADDR_LANE_BASE + LANES * LANE_STRIDE &&
+        (address - ADDR_LANE_BASE) % LANE_STRIDE == OFFSET_STATUS && strobe[0] && data[3]) begin
+      mask[(address - ADDR_LANE_BASE) / LANE_STRIDE] = 1'b1;
+    end
+    return mask;
+  endfunction
+
+  // One axi_clk edge of lane n's lock_lost. A fall of the copy wins over a clear on the same edge, and
+  // nothing is recorded while the bank is in reset (no axi_clk edge yet with axi_rst_n high).
+  function automatic void lock_lost_edge(int n, longint edge_number, bit clear, int high_edges, inout bit value,
+                                         inout bit free);
+    if (high_edges == 0) begin
+      value = 1'b0;
+      free = 1'b0;
+    end else if (locked_at(n, edge_number - 4) && !locked_at(n, edge_number - 2)) begin
+      if (high_edges <= BANK_RELEASE_EDGES) begin
+        free = 1'b1;
+      end else begin
+        value = 1'b1;
+        free = 1'b0;
+      end
+    end else if (clear) begin
+      value = 1'b0;
+      free = 1'b0;
+    end
+  endfunction
+
+  // lock_lost as a read would return it whose status is taken on this edge: the bit after the next
+  // axi_clk edge, with the clears that reach the bank on that edge
+  function automatic bit [1:0] lock_lost_read(int n);
+    longint next_edge;
+    bit [LANES-1:0] clear;
+    bit value;
+    bit free;
+    next_edge = core_cycle % 2 == 1 ? core_cycle + 2 : core_cycle + 1;
+    clear = '0;
+    foreach (bank_writes[k]) begin
+      if (bank_writes[k].update_edge == next_edge) begin
+        clear |= lock_clears(bank_writes[k].address, bank_writes[k].data, bank_writes[k].strobe);
+      end
+    end
+    value = lock_lost_model[n];
+    free = lock_lost_free[n];
+    lock_lost_edge(n, next_edge, clear[n], axi_rst_n === 1'b1 ? axi_high_edges + 1 : 0, value, free);
+    return {free, value};
+  endfunction
+
+  function automatic bit [31:0] status_free(bit [11:0] address);
+    int lane;
+    bit [1:0] lost;
+    if (address < ADDR_LANE_BASE || (address - ADDR_LANE_BASE) % LANE_STRIDE != OFFSET_STATUS) begin
+      return '0;
+    end
+    lane = (address - ADDR_LANE_BASE) / LANE_STRIDE;
+    lost = lock_lost_read(lane);
+    return {28'd0, lost[1], 3'd0};
+  endfunction
+
   function automatic bit [31:0] status_word(bit [11:0] address);
+    bit [1:0] lost;
     int lane;
     bit [11:0] offset;
     bit [31:0] word;
@@ -347,8 +433,9 @@
     end
     lane = (address - ADDR_LANE_BASE) / LANE_STRIDE;
     offset = (address - ADDR_LANE_BASE) % LANE_STRIDE;
+    lost = lock_lost_read(lane);
     case (offset)
-      OFFSET_STATUS: return {3'b000, 13'(lanes[lane].occupancy), 13'd0, lanes[lane].adc_seen_in_reset(),
+      OFFSET_STATUS: return {3'b000, 13'(lanes[lane].occupancy), 12'd0, lost[0], lanes[lane].adc_seen_in_reset(),
                              lanes[lane].locked, lanes[lane].state == RUN};
       OFFSET_RATIO: return lanes[lane].ratio;
       OFFSET_INTEGRAL: return 32'(lanes[lane].integral);
@@ -368,11 +455,13 @@
         value = status_word(ADDR_CM_CORR);
         if (!read_expect[k].idle || core_cycle == read_expect[k].handshake_edge + SETTING_READ_EDGE) begin
           read_expect[k].status_seen.push_back(value);
+          read_expect[k].status_free.push_back('0);
         end
       end else begin
         value = status_word(read_expect[k].address);
         if (!read_expect[k].idle || core_cycle == read_expect[k].handshake_edge + STATUS_READ_EDGE) begin
           read_expect[k].status_seen.push_back(value);
+          read_expect[k].status_free.push_back(status_free(read_expect[k].address));
         end
       end
     end
@@ -384,6 +473,7 @@
     int corr_at_lane;
     lane_config_t config_at_lane [LANES];
     bank_write_t write;
+    bit [LANES-1:0] clear;
 
     foreach (lanes[n]) begin
       integ[n] = lanes[n].integral;
@@ -411,9 +501,28 @@
       bank_writes.delete();
       bank_reset_next_edge = 1'b0;
     end
+    clear = '0;
     while (bank_writes.size() != 0 && bank_writes[0].update_edge == core_cycle) begin
       write = bank_writes.pop_front();
       bank_register.write(write.address, write.data, write.strobe);
+      clear |= lock_clears(write.address, write.data, write.strobe);
+    end
+
+    // lock_lost, on axi_clk edges; axi_rst_n changes only after them
+    foreach (lanes[n]) begin
+      locked_history[n][core_cycle % LOCK_HISTORY] = lanes[n].locked;
+    end
+    if (core_cycle % 2 == 1) begin
+      axi_high_edges = axi_rst_n === 1'b1 ? axi_high_edges + 1 : 0;
+      foreach (lanes[n]) begin
+        lock_lost_edge(n, core_cycle, clear[n], axi_high_edges, lock_lost_model[n], lock_lost_free[n]);
+        if (locked_at(n, core_cycle - 4) && !locked_at(n, core_cycle - 2)) begin
+          lock_fall_edge[n] = core_cycle;
+        end
+        if (clear[n]) begin
+          lock_clear_edge[n] = core_cycle;
+        end
+      end
     end
     shift_history[core_cycle % HISTORY] = bank_register.cm_shift;
     capture_reads();
@@ -523,6 +632,19 @@
   longint reads_checked;
   longint writes_checked;
 
+  function automatic bit status_matches(logic [31:0] data, bit [31:0] expected, bit [31:0] free);
+    return ((data ^ expected) & ~free) === 32'd0;
+  endfunction
+
+  function automatic bit status_held(logic [31:0] data, read_expect_t expect_read);
+    foreach (expect_read.status_seen[k]) begin
+      if (status_matches(data, expect_read.status_seen[k], expect_read.status_free[k])) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   function automatic void axi_sample();
     read_expect_t expect_read;
     bit [1:0] expect_write;
@@ -598,10 +720,11 @@
         end else if (models_running) begin
           if (expect_read.status_seen.size() == 0) begin
             fail($sformatf("status read of 0x%03h answered before its value was taken", expect_read.address));
-          end else if (expect_read.idle && s_axi_rdata !== expect_read.status_seen[0]) begin
+          end else if (expect_read.idle && !status_matches(s_axi_rdata, expect_read.status_seen[0],
+                                                           expect_read.status_free[0])) begin
             fail($sformatf("status read of 0x%03h returned 0x%08h, expected 0x%08h", expect_read.address, s_axi_rdata,
                            expect_read.status_seen[0]));
-          end else if (!expect_read.idle && !(s_axi_rdata inside {expect_read.status_seen})) begin
+          end else if (!expect_read.idle && !status_held(s_axi_rdata, expect_read)) begin
             fail($sformatf("status read of 0x%03h returned 0x%08h, which the model never held",
                            expect_read.address, s_axi_rdata));
           end
@@ -633,6 +756,7 @@
       expect_read.address = s_axi_araddr;
       expect_read.handshake_edge = core_cycle + 1;
       expect_read.status_seen.delete();
+      expect_read.status_free.delete();
       expect_read.exact = 1'b1;
       expect_read.data = '0;
       expect_read.resp = RESP_OKAY;
@@ -894,6 +1018,16 @@
     tracker.reset_asserted();
     bank = new();
     bank_register = new();
+    foreach (locked_history[n, k]) begin
+      locked_history[n][k] = 1'b0;
+    end
+    lock_lost_model = '0;
+    lock_lost_free = '0;
+    axi_high_edges = 0;
+    foreach (lock_fall_edge[n]) begin
+      lock_fall_edge[n] = 0;
+      lock_clear_edge[n] = 0;
+    end
     foreach (shift_history[k]) begin
       shift_history[k] = 8;
     end
@@ -986,11 +1120,15 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if (!$value$plusargs("failures=%d", failure_limit)) begin
+      failure_limit = 1;
+    end
     if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
       core_period_ns = 0.74074;
     end
     random_state = 64'h2545_F491_4F6C_DD1D ^ longint'(seed);
     void'(random_word());
+    status_random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
     watchdog_ns = 20000.0;
     foreach (adc_ppm[n]) begin
       adc_ppm[n] = 0.0;
--- a/tb/asrc_tb_tests.svh
+++ b/tb/asrc_tb_tests.svh
@@ -65,6 +65,64 @@
     end
   endtask
 
+  // LOCK LOSS STEPS
+  task automatic expect_lock_bits(int n, bit locked, bit lost, string what);
+    bit [31:0] data;
+    bit [1:0] resp;
+    axi_read(lane_address(n, OFFSET_STATUS), data, resp);
+    if (resp !== RESP_OKAY || data[1] !== locked || data[3] !== lost) begin
+      fail($sformatf("%s: lane %0d LANE_STATUS 0x%08h resp %b, expected locked %b and lock_lost %b", what, n, data,
+                     resp, locked, lost));
+    end
+  endtask
+
+  task automatic expect_lock_lost(int n, bit lost, string what);
+    bit [31:0] data;
+    bit [1:0] resp;
+    axi_read(lane_address(n, OFFSET_STATUS), data, resp);
+    if (resp !== RESP_OKAY || data[3] !== lost) begin
+      fail($sformatf("%s: lane %0d LANE_STATUS 0x%08h resp %b, expected lock_lost %b", what, n, data, resp, lost));
+    end
+  endtask
+
+  task automatic write_status(int n, bit [31:0] data, bit [3:0] strobe);
+    bit [1:0] resp;
+    axi_write(lane_address(n, OFFSET_STATUS), data, strobe, resp);
+    if (resp !== RESP_OKAY) begin
+      fail($sformatf("write of 0x%08h with strobes %b to LANE_STATUS of lane %0d answered %b", data, strobe, n, resp));
+    end
+  endtask
+
+  task automatic wait_unlocked(int n, int cycle_limit);
+    for (int k = 0; k < cycle_limit && lanes[n].locked; k++) begin
+      wait_core(1);
+    end
+    if (lanes[n].locked) begin
+      fail($sformatf("lane %0d still locked after %0d cycles", n, cycle_limit));
+    end
+  endtask
+
+  // Writes of random data and strobes to LANE_STATUS, each followed by a read that the model checks.
+  // They draw from a generator of their own, so the draws of the settings stay as they were.
+  longint unsigned status_random_state;
+
+  function automatic int unsigned status_random_word();
+    status_random_state = status_random_state ^ (status_random_state << 13);
+    status_random_state = status_random_state ^ (status_random_state >> 7);
+    status_random_state = status_random_state ^ (status_random_state << 17);
+    return status_random_state[31:0];
+  endfunction
+
+  task automatic random_status_traffic(int accesses);
+    bit [31:0] data;
+    bit [31:0] word;
+    for (int k = 0; k < accesses; k++) begin
+      word = status_random_word();
+      write_status(int'(word[2:0]), status_random_word(), word[7:4]);
+      read_register(lane_address(int'(word[10:8]), OFFSET_STATUS), data);
+    end
+  endtask
+
   // 1. WORKLOAD
   task automatic test_workload();
     localparam int WINDOW_CYCLES = 3000;
@@ -148,14 +206,28 @@
     longint restarted [LANES];
     real reset_start_ns;
 
-    watchdog_ns = 6000.0;
+    watchdog_ns = 9000.0;
     foreach (adc_ppm[n]) begin
       adc_ppm[n] = 50.0 + 70.0 * n;
     end
     start_all(1'b1, 8);
-    enable_lanes('1, 1'b1);
+
+    // Lanes 0 to 3 are locked when the reset comes. Lane 7 has lost its lock by its enable and runs again
+    // unlocked, and lanes 4 to 6 run unlocked.
+    enable_lanes(8'b1000_1111, 1'b1);
+    wait_locked(8'b1000_1111, 3000);
+    stop_on_failure();
+    expect_lock_bits(7, 1'b1, 1'b0, "lane locked");
+    write_register(lane_address(7, OFFSET_CTRL), lane_ctrl_word(1'b0, 1'b1, 19, 9));
+    expect_lock_bits(7, 1'b0, 1'b1, "LANE_CTRL.enable cleared on a locked lane");
+    enable_lanes(8'b1111_0000, 1'b1);
     wait_running('1, 800);
     wait_core(300);
+    foreach (lanes[n]) begin
+      if (lanes[n].locked != (n < 4)) begin
+        fail($sformatf("lane %0d locked %b when the core reset comes", n, lanes[n].locked));
+      end
+    end
 
     // reset in mid-traffic, with the AXI side kept busy
     @(posedge axi_clk);
@@ -170,6 +242,10 @@
     if (resp !== RESP_OKAY) begin
       fail("read in the first axi cycle after the core reset failed");
     end
+    if (data[3] !== 1'b1) begin
+      fail($sformatf("LANE_STATUS 0x%08h of lane 0, locked when the core reset came, in the first axi cycle after it",
+                     data));
+    end
     write_register(lane_address(5, OFFSET_SETPOINT), 32'd1024);
     foreach (lanes[n]) begin
       restarted[n] = valid_beats[n];
@@ -183,14 +259,62 @@
         fail($sformatf("lane %0d sent %0d beats after the core reset", n, valid_beats[n] - restarted[n]));
       end
     end
+    core_reset_lock_lost();
+  endtask
+
+  // The core reset has set lock_lost for lanes 0 to 3, and lane 7 kept its own.
+  task automatic core_reset_lock_lost();
+    bit [31:0] data;
+    bit [1:0] resp;
+    bit [1:0] read_resp;
+
+    for (int n = 0; n < LANES; n++) begin
+      expect_lock_lost(n, n < 4 || n == 7, "after the core reset");
+    end
+
+    // kept through the next lock, until it is cleared
+    wait_locked(8'b0000_0011, 3000);
+    expect_lock_bits(0, 1'b1, 1'b1, "locked again after the core reset");
+    write_status(0, 32'h0000_0008, 4'b0001);
+    expect_lock_bits(0, 1'b1, 1'b0, "cleared once locked again");
+
+    // a read waiting beside the clearing write returns the cleared bit
+    expect_lock_lost(1, 1'b1, "before the clear beside a read");
+    fork
+      axi_write(lane_address(1, OFFSET_STATUS), 32'h0000_0008, 4'b0001, resp);
+      axi_read(lane_address(1, OFFSET_STATUS), data, read_resp);
+    join
+    if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || data[3] !== 1'b0 || data[1] !== 1'b1) begin
+      fail($sformatf("read beside a clearing write of lane 1's LANE_STATUS gave 0x%08h (resp %b and %b)", data, resp,
+                     read_resp));
+    end
+
+    // Both resets together on locked lanes: the copy falls while the bank is in reset, so nothing is
+    // recorded, and the bits already set are cleared.
+    wait_locked(8'b0000_1111, 2000);
+    expect_lock_bits(3, 1'b1, 1'b1, "before both resets");
+    expect_lock_bits(1, 1'b1, 1'b0, "before both resets");
+    @(posedge axi_clk);
+    #(0.05);
+    set_core_reset(1'b0);
+    set_axi_reset(1'b0);
+    #(16 * 2 * core_period_ns);
+    set_axi_reset(1'b1);
+    set_core_reset(1'b1);
+    expect_lock_bits(2, 1'b0, 1'b0, "first read after both resets, locked when they came");
+    for (int n = 0; n < LANES; n++) begin
+      expect_lock_lost(n, 1'b0, "after both resets");
+    end
+    wait_core(100);
   endtask
 
   // 3. AXI RESET ALONE
   task automatic test_axi_reset();
     bit [31:0] data;
     bit [1:0] resp;
+    bit [1:0] write_resp;
 
-    watchdog_ns = 6000.0;
+    watchdog_ns = 8000.0;
     foreach (adc_ppm[n]) begin
       adc_ppm[n] = 40.0 + 65.0 * n;
     end
@@ -201,15 +325,37 @@
     wait_running('1, 800);
     wait_core(200);
 
+    // lane 2 thrown out of lock by its setpoint and lane 5 by its R_nom, the others locked
+    wait_locked('1, 3000);
+    stop_on_failure();
+    write_register(lane_address(2, OFFSET_SETPOINT), 32'd1792);
+    write_register(lane_address(5, OFFSET_RATIO_NOM), 32'h0000_0000);
+    wait_unlocked(5, 600);
+    wait_core(8);
+    expect_lock_bits(2, 1'b0, 1'b1, "LANE_SETPOINT written on a locked lane");
+    expect_lock_bits(5, 1'b0, 1'b1, "LANE_RATIO_NOM written on a locked lane");
+    expect_lock_bits(4, 1'b1, 1'b0, "lane beside them");
+
     // a read is in flight when the reset comes
     fork
       axi_read(lane_address(2, OFFSET_RATIO), data, resp);
       pulse_axi_reset(20);
     join
-    axi_read(ADDR_ID, data, resp);
+    fork
+      axi_read(ADDR_ID, data, resp);
+      axi_write(lane_address(5, OFFSET_STATUS), 32'h0000_0008, 4'b0001, write_resp);
+    join
     if (resp !== RESP_OKAY || data !== ID_VALUE) begin
       fail($sformatf("ID read in the first axi cycle after the AXI reset gave 0x%08h resp %b", data, resp));
     end
+    if (write_resp !== RESP_OKAY) begin
+      fail($sformatf("clearing write in the first axi cycle after the AXI reset answered %b", write_resp));
+    end
+
+    // the reset cleared lock_lost of lanes 2 and 5, and the other lanes fell while the bank was in reset
+    for (int n = 0; n < LANES; n++) begin
+      expect_lock_lost(n, 1'b0, "after the AXI reset");
+    end
     expect_read(ADDR_CM_CTRL, 32'h0000_0800, "CM_CTRL after AXI reset");
     for (int n = 0; n < LANES; n++) begin
       expect_read(lane_address(n, OFFSET_CTRL), 32'h0009_1302, "LANE_CTRL after AXI reset");
@@ -244,8 +390,13 @@
     longint others [LANES];
     longint cycles;
     longint first_beat;
+    bit [LANES-1:0] locked_at_reset;
+    bit [LANES-1:0] lost_expected;
+    bit [3:0] sweep_pairs;
+    int sweep_met;
+    bit [1:0] sweep_resp;
 
-    watchdog_ns = 7000.0;
+    watchdog_ns = 8000.0;
     foreach (adc_ppm[n]) begin
       adc_ppm[n] = 30.0 + 75.0 * n;
     end
@@ -253,6 +404,9 @@
     enable_lanes('1, 1'b1);
     wait_locked('1, 3000);
     stop_on_failure();
+    for (int n = 0; n < LANES; n++) begin
+      expect_lock_bits(n, 1'b1, 1'b0, "first lock");
+    end
 
     foreach (lanes[n]) begin
       others[n] = valid_beats[n];
@@ -297,19 +451,79 @@
       end
     end
 
-    // each lane's ADC reset status, read while that reset is held
+    // lock_lost set for the reset lane alone, and kept by writes that do not clear it
     for (int n = 0; n < LANES; n++) begin
-      set_adc_reset(n, 1'b0);
+      expect_lock_bits(n, n != ADC_RESET_LANE, n == ADC_RESET_LANE, "after one lane's ADC reset");
+    end
+    write_status(ADC_RESET_LANE, 32'hFFFF_FFF7, 4'b1111);
+    expect_lock_lost(ADC_RESET_LANE, 1'b1, "after a write of bit 3 at 0");
+    write_status(ADC_RESET_LANE, 32'hFFFF_FFFF, 4'b1110);
+    expect_lock_lost(ADC_RESET_LANE, 1'b1, "after a write of bit 3 at 1 with wstrb[0] low");
+    write_status(ADC_RESET_LANE, 32'h0000_0000, 4'b0001);
+    expect_lock_lost(ADC_RESET_LANE, 1'b1, "after a write of zero");
+    write_status(ADC_RESET_LANE, 32'hFFFF_FFFF, 4'b0001);
+    expect_lock_lost(ADC_RESET_LANE, 1'b0, "after a clearing write");
+
+    // Each lane's ADC reset status, read while that reset is held, and in the first cycle after it. The
+    // reset of every lane but lane 3 comes 7 to 11 core edges after a read or a clearing write of its
+    // LANE_STATUS is presented, so that the read or the write reaches the bank about when the copy falls.
+    // No reset comes in the cycle after a read's status edge, where the model would take the asynchronous
+    // ADC reset bit one edge early.
+    sweep_pairs = '0;
+    sweep_met = 0;
+    for (int n = 0; n < LANES; n++) begin
+      locked_at_reset[n] = lanes[n].locked;
+      if (n == ADC_RESET_LANE) begin
+        set_adc_reset(n, 1'b0);
+      end else begin
+        axi_align();
+        fork
+          if (n < 5) begin
+            axi_read(lane_address(n, OFFSET_STATUS), data, sweep_resp);
+          end else begin
+            axi_write(lane_address(n, OFFSET_STATUS), 32'h0000_0008, 4'b0001, sweep_resp);
+          end
+          begin
+            wait_core(n < 5 ? (n < 3 ? 7 + n : 11) : 3 + n);
+            set_adc_reset(n, 1'b0);
+          end
+        join
+        if (sweep_resp !== RESP_OKAY) begin
+          fail($sformatf("LANE_STATUS access of lane %0d beside its ADC reset answered %b", n, sweep_resp));
+        end
+        if (n < 5) begin
+          // a read never shows the lock gone without lock_lost
+          sweep_pairs[{data[1], data[3]}] = 1'b1;
+          if (data[1] === data[3]) begin
+            fail($sformatf("LANE_STATUS 0x%08h of lane %0d read as its ADC reset drops the lock", data, n));
+          end
+        end else if (lock_fall_edge[n] == lock_clear_edge[n]) begin
+          sweep_met++;
+        end
+      end
+      lost_expected[n] = locked_at_reset[n] && lock_clear_edge[n] <= lock_fall_edge[n];
       wait_core(ADC_STATE_STAGES + 1);
       read_register(lane_address(n, OFFSET_STATUS), data);
       if (data[2:0] !== 3'b100) begin
         fail($sformatf("LANE_STATUS 0x%08h of lane %0d with its ADC reset held", data, n));
       end
+      if (data[3] !== lost_expected[n]) begin
+        fail($sformatf("LANE_STATUS 0x%08h of lane %0d with its ADC reset held, lock_lost %b expected", data, n,
+                       lost_expected[n]));
+      end
       read_register(ADDR_SUMMARY, data);
       if (data[23:16] !== 8'(1 << n) || data[n] !== 1'b0 || data[8 + n] !== 1'b0) begin
         fail($sformatf("SUMMARY 0x%08h with the ADC reset of lane %0d held", data, n));
       end
       set_adc_reset(n, 1'b1);
+      expect_lock_lost(n, lost_expected[n], "first read after the lane's ADC reset");
+    end
+    if ((locked_at_reset | 8'(1 << ADC_RESET_LANE)) != '1) begin
+      fail($sformatf("lanes 0x%02h locked at their ADC resets", locked_at_reset));
+    end
+    if (sweep_pairs != 4'b0110 || sweep_met == 0) begin
+      fail($sformatf("reads beside the ADC resets gave locked and lock_lost pairs 0x%01h, and %0d clears met a fall",
+                     sweep_pairs, sweep_met));
     end
     wait_running('1, 400);
     wait_core(OUTPUT_LATENCY + 20);
@@ -317,6 +531,12 @@
     if (data[23:16] !== 8'h00 || data[7:0] !== 8'hFF) begin
       fail($sformatf("SUMMARY 0x%08h once every lane runs again", data));
     end
+
+    // clearing one lane leaves the others
+    write_status(5, 32'h0000_0008, 4'b0001);
+    for (int n = 0; n < LANES; n++) begin
+      expect_lock_lost(n, lost_expected[n] && n != 5, "after clearing lane 5");
+    end
     restart_from_row_zero();
   endtask
 
@@ -344,8 +564,8 @@
     adc_reset_window = 1'b1;
     write_register(lane_address(RESTART_LANE, OFFSET_SETPOINT), 32'(32 * SETPOINT_ROWS));
     for (int k = 0; k < 8; k++) begin
-      expect_read(lane_address(RESTART_LANE, OFFSET_STATUS), 32'h0000_0004,
-                  "LANE_STATUS with the ADC reset held (OFF, W and occupancy at zero)");
+      expect_read(lane_address(RESTART_LANE, OFFSET_STATUS), 32'h0000_000C,
+                  "LANE_STATUS with the ADC reset held (OFF, W and occupancy at zero, lock lost before)");
     end
     read_register(ADDR_SUMMARY, data);
     if (data[16 + RESTART_LANE] !== 1'b1 || data[RESTART_LANE] !== 1'b0 || data[8 + RESTART_LANE] !== 1'b0) begin
@@ -402,6 +622,7 @@
     for (int n = 0; n < LANES; n++) begin
       bank_write_random_lane(n);
     end
+    random_status_traffic(2);
     write_register(ADDR_CM_CTRL, {20'd0, 4'(random_range(5, 14)), 7'd0, 1'(random_range(0, 1))});
   endtask
 
@@ -646,6 +867,7 @@
       end
     end
     restart_lanes(1'b0, 1024, 1024);
+    random_status_traffic(16);
     restart_lanes(1'b1, 1792, 256);
     drive_integral_limits();
 
@@ -808,6 +1030,22 @@
     axi_write(lane_address(3, OFFSET_RATIO), 32'h0, 4'hF, resp);
     expect_read(ADDR_ID, ID_VALUE, "ID after a write");
 
+    // LANE_STATUS takes writes of every byte and answers OKAY, with only bit 3 writable
+    write_status(3, 32'hFFFF_FFFF, 4'b1111);
+    write_status(4, 32'hFFFF_FFF7, 4'b1111);
+    write_status(4, 32'h0000_0008, 4'b0001);
+    for (int n = 3; n < 5; n++) begin
+      read_register(lane_address(n, OFFSET_STATUS), data);
+    end
+    fork
+      axi_write(lane_address(6, OFFSET_STATUS), 32'h0000_0008, 4'b0001, resp);
+      axi_read(lane_address(6, OFFSET_STATUS), read_data, read_resp);
+    join
+    if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_data[3] !== 1'b0) begin
+      fail($sformatf("read beside a clearing write of lane 6's LANE_STATUS gave 0x%08h (resp %b and %b)", read_data,
+                     resp, read_resp));
+    end
+
     // values and clamps
     write_register(ADDR_CM_CTRL, 32'hFFFF_FFFF);
     expect_read(ADDR_CM_CTRL, 32'h0000_0C01, "CM_CTRL clamped high");
--- a/tests/cases/asrc_register_bank_tb.sv
+++ b/tests/cases/asrc_register_bank_tb.sv
@@ -0,0 +1,468 @@
+`timescale 1ns / 1ps
+
+// The register bank alone, with its request link and status inputs driven
+// edge by edge, against the lock_lost rules of the interface document. The
+// bank's copy of each status input is the input as it stood before the last
+// axi_clk edge, and lock_lost is set on the edge at which the copy of locked
+// falls. Every response is compared with a reference that follows those rules.
+
+module asrc_register_bank_tb;
+
+  localparam real AXI_PERIOD = 1.48148;
+  localparam real DRIVE_DELAY = 0.2;
+  localparam real CHECK_DELAY = 0.1;
+  localparam int LANES = 8;
+  localparam int RELEASE_EDGES = 2;            // edges with axi_rst_n high before the bank leaves reset
+  localparam int RESET_EDGES = 16;
+  localparam int RANDOM_CYCLES = 6000;
+  localparam bit [11:0] LANE_BASE = 12'h100;
+  localparam bit [11:0] LANE_STRIDE = 12'h020;
+  localparam bit [11:0] STATUS_OFFSET = 12'h00C;
+
+  // CLOCK
+  logic axi_clk = 1'b0;
+
+  always #(AXI_PERIOD / 2.0) axi_clk = !axi_clk;
+
+  // DEVICE
+  logic                    axi_rst_n = 1'b0;
+  logic                    request_valid = 1'b0;
+  logic                    request_write = 1'b0;
+  logic [11:0]             request_address = '0;
+  logic [31:0]             request_data = '0;
+  logic [3:0]              request_strobe = '0;
+  logic                    response_valid;
+  logic                    response_error;
+  logic [31:0]             response_data;
+  logic [LANES-1:0]        status_running = '0;
+  logic [LANES-1:0]        status_locked = '0;
+  logic [LANES-1:0]        status_adc_reset = '0;
+  logic [LANES-1:0][12:0]  status_occupancy = '0;
+  logic [LANES-1:0][31:0]  status_ratio = '0;
+  logic [LANES-1:0][15:0]  status_slip_count = '0;
+  logic [LANES-1:0][27:0]  status_integral = '0;
+  logic [27:0]             status_cm_corr = '0;
+  logic [LANES-1:0]        setting_enable;
+  logic [LANES-1:0]        setting_loop_enable;
+  logic [LANES-1:0][4:0]   setting_kp;
+  logic [LANES-1:0][4:0]   setting_ki;
+  logic [LANES-1:0][10:0]  setting_setpoint;
+  logic [LANES-1:0][31:0]  setting_ratio_nom;
+  logic                    setting_cm_enable;
+  logic [3:0]              setting_cm_shift;
+
+  asrc_register_bank dut (
+    .axi_clk             (axi_clk),
+    .axi_rst_n           (axi_rst_n),
+    .test_mode           (1'b0),
+    .scan_en             (1'b0),
+    .request_valid       (request_valid),
+    .request_write       (request_write),
+    .request_address     (request_address),
+    .request_data        (request_data),
+    .request_strobe      (request_strobe),
+    .response_valid      (response_valid),
+    .response_error      (response_error),
+    .response_data       (response_data),
+    .setting_enable      (setting_enable),
+    .setting_loop_enable (setting_loop_enable),
+    .setting_kp          (setting_kp),
+    .setting_ki          (setting_ki),
+    .setting_setpoint    (setting_setpoint),
+    .setting_ratio_nom   (setting_ratio_nom),
+    .setting_cm_enable   (setting_cm_enable),
+    .setting_cm_shift    (setting_cm_shift),
+    .status_running      (status_running),
+    .status_locked       (status_locked),
+    .status_adc_reset    (status_adc_reset),
+    .status_occupancy    (status_occupancy),
+    .status_ratio        (status_ratio),
+    .status_slip_count   (status_slip_count),
+    .status_integral     (status_integral),
+    .status_cm_corr      (status_cm_corr)
+  );
+
+  // REFERENCE
+  // State after the last edge. The release count stands for the bank's reset synchronizer.
+  int               released_edges = 0;
+  logic [LANES-1:0] copy_running;
+  logic [LANES-1:0] copy_locked;
+  logic [LANES-1:0] copy_adc_reset;
+  logic [LANES-1:0][12:0] copy_occupancy;
+  logic [LANES-1:0] lost;
+  bit               expect_valid;
+  bit               expect_status;
+  logic [31:0]      expect_data;
+  bit               edge_fell [LANES];         // the copy fell on the last edge
+  bit               edge_cleared [LANES];      // a clearing write reached the bank on the last edge
+  longint           edge_count = 0;
+
+  function automatic bit is_status(logic [11:0] address, output int lane);
+    lane = int'((address - LANE_BASE) / LANE_STRIDE);
+    return address >= LANE_BASE && address < LANE_BASE + LANES * LANE_STRIDE &&
+           (address - LANE_BASE) % LANE_STRIDE == STATUS_OFFSET;
+  endfunction
+
+  function automatic logic [31:0] status_word(int lane);
+    return {3'b000, copy_occupancy[lane], 12'h000, lost[lane], copy_adc_reset[lane], copy_locked[lane],
+            copy_running[lane]};
+  endfunction
+
+  always @(negedge axi_rst_n) begin
+    released_edges = 0;
+  end
+
+  always @(posedge axi_clk) begin
+    bit in_reset;
+    bit status_request;
+    int lane;
+    edge_count++;
+    in_reset = released_edges < RELEASE_EDGES || axi_rst_n !== 1'b1;
+    status_request = is_status(request_address, lane);
+
+    // response, from the state before the edge
+    expect_valid = !in_reset && request_valid;
+    expect_status = !in_reset && request_valid && !request_write && status_request;
+    if (expect_status) begin
+      expect_data = status_word(lane);
+    end
+
+    // lock_lost: a fall of the copy wins over a clear, and the reset over both
+    for (int n = 0; n < LANES; n++) begin
+      edge_fell[n] = copy_locked[n] === 1'b1 && status_locked[n] === 1'b0;
+      edge_cleared[n] = request_valid && request_write && status_request && lane == n && request_strobe[0] &&
+                        request_data[3];
+      if (in_reset) begin
+        lost[n] = 1'b0;
+      end else if (edge_fell[n]) begin
+        lost[n] = 1'b1;
+      end else if (edge_cleared[n]) begin
+        lost[n] = 1'b0;
+      end
+    end
+
+    // copies, taken on every edge, in reset too
+    copy_running = status_running;
+    copy_locked = status_locked;
+    copy_adc_reset = status_adc_reset;
+    copy_occupancy = status_occupancy;
+    if (axi_rst_n === 1'b1) begin
+      released_edges++;
+    end
+  end
+
+  // CHECKS
+  int errors = 0;
+  int status_checks = 0;
+  int set_clear_meetings = 0;
+  int fall_reads = 0;
+
+  function automatic void mismatch(string message);
+    errors++;
+    if (errors <= 20) begin
+      $display("BANK LOCK LOST FAIL %s (edge %0d, %0t)", message, edge_count, $realtime);
+    end
+  endfunction
+
+  always @(posedge axi_clk) begin
+    #(CHECK_DELAY);
+    if (response_valid !== expect_valid) begin
+      mismatch($sformatf("response_valid %b, expected %b", response_valid, expect_valid));
+    end else if (expect_status) begin
+      status_checks++;
+      if (response_error !== 1'b0 || response_data !== expect_data) begin
+        mismatch($sformatf("LANE_STATUS read 0x%08h error %b, expected 0x%08h", response_data, response_error,
+                           expect_data));
+      end
+    end
+  end
+
+  // DRIVERS
+  // Inputs change DRIVE_DELAY after an edge, so each edge samples what the previous step set.
+  task automatic next_edge();
+    @(posedge axi_clk);
+    #(DRIVE_DELAY);
+  endtask
+
+  function automatic logic [11:0] status_address(int lane);
+    return LANE_BASE + 12'(lane) * LANE_STRIDE + STATUS_OFFSET;
+  endfunction
+
+  task automatic idle_request();
+    request_valid = 1'b0;
+    request_write = 1'b0;
+    request_address = 12'($urandom);
+    request_data = $urandom;
+    request_strobe = 4'($urandom);
+  endtask
+
+  // one request, reaching the bank on the next edge
+  task automatic present_read(logic [11:0] address);
+    request_valid = 1'b1;
+    request_write = 1'b0;
+    request_address = address;
+    request_data = $urandom;
+    request_strobe = 4'($urandom);
+  endtask
+
+  task automatic present_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
+    request_valid = 1'b1;
+    request_write = 1'b1;
+    request_address = address;
+    request_data = data;
+    request_strobe = strobe;
+  endtask
+
+  task automatic write_status(int lane, logic [31:0] data, logic [3:0] strobe);
+    present_write(status_address(lane), data, strobe);
+    next_edge();
+    idle_request();
+  endtask
+
+  // lock_lost of one lane, read through the bank and compared with the expected value
+  task automatic expect_lost(int lane, bit value, string what);
+    present_read(status_address(lane));
+    next_edge();
+    idle_request();
+    #(CHECK_DELAY);
+    if (response_data[3] !== value) begin
+      mismatch($sformatf("%s: lane %0d lock_lost %b, expected %b", what, lane, response_data[3], value));
+    end
+  endtask
+
+  task automatic set_locked(logic [LANES-1:0] value);
+    status_locked = value;
+    next_edge();
+    next_edge();
+  endtask
+
+  // Every lane locked, lock_lost set where mask is high, the copies settled.
+  task automatic prepare(logic [LANES-1:0] mask);
+    status_locked = '1;
+    next_edge();
+    for (int n = 0; n < LANES; n++) begin
+      write_status(n, 32'h0000_0008, 4'b0001);
+    end
+    status_locked = ~mask;
+    next_edge();
+    status_locked = '1;
+    next_edge();
+    next_edge();
+  endtask
+
+  task automatic reset_bank();
+    #(AXI_PERIOD * 0.3);
+    axi_rst_n = 1'b0;
+    repeat (RESET_EDGES) begin
+      next_edge();
+    end
+    axi_rst_n = 1'b1;
+  endtask
+
+  // CASES
+  initial begin
+    idle_request();
+    repeat (RESET_EDGES) begin
+      next_edge();
+    end
+    axi_rst_n = 1'b1;
+    repeat (RELEASE_EDGES + 1) begin
+      next_edge();
+    end
+
+    // reset value, and the bit set by a fall alone
+    for (int n = 0; n < LANES; n++) begin
+      expect_lost(n, 1'b0, "after reset");
+    end
+    set_locked('1);
+    for (int n = 0; n < LANES; n++) begin
+      expect_lost(n, 1'b0, "locked");
+    end
+    set_locked(8'b1111_1011);
+    expect_lost(2, 1'b1, "after a fall");
+    expect_lost(3, 1'b0, "lane beside a fall");
+    set_locked('1);
+    expect_lost(2, 1'b1, "locked again");
+
+    // writes that leave the bit, and the clear
+    write_status(2, 32'hFFFF_FFF7, 4'b1111);
+    expect_lost(2, 1'b1, "after a write of bit 3 at 0");
+    write_status(2, 32'h0000_0000, 4'b1111);
+    expect_lost(2, 1'b1, "after a write of zero");
+    write_status(2, 32'hFFFF_FFFF, 4'b1110);
+    expect_lost(2, 1'b1, "after a write with wstrb[0] low");
+    present_write(status_address(2) - 12'h00C, 32'hFFFF_FFFF, 4'b1111);
+    next_edge();
+    present_write(status_address(2) + 12'h004, 32'hFFFF_FFFF, 4'b1111);
+    next_edge();
+    present_write(12'h00C, 32'hFFFF_FFFF, 4'b1111);
+    next_edge();
+    present_read(status_address(2));
+    request_data = 32'hFFFF_FFFF;
+    request_strobe = 4'b1111;
+    next_edge();
+    idle_request();
+    expect_lost(2, 1'b1, "after writes to other registers and a read");
+    write_status(2, 32'h0000_0008, 4'b0001);
+    expect_lost(2, 1'b0, "after a clearing write");
+
+    // clearing lane N leaves the others
+    for (int n = 0; n < LANES; n++) begin
+      prepare('1);
+      write_status(n, 32'hFFFF_FFFF, 4'b1111);
+      for (int m = 0; m < LANES; m++) begin
+        expect_lost(m, m != n, $sformatf("after clearing lane %0d", n));
+      end
+    end
+
+    // the copy falls on the edge at which a clearing write reaches the bank: the bit stays set
+    for (int n = 0; n < LANES; n++) begin
+      prepare(n % 2 == 0 ? 8'h00 : 8'(1 << n));
+      status_locked[n] = 1'b0;
+      present_write(status_address(n), 32'h0000_0008, 4'b0001);
+      next_edge();
+      idle_request();
+      if (edge_fell[n] && edge_cleared[n]) begin
+        set_clear_meetings++;
+      end
+      expect_lost(n, 1'b1, "fall on the edge of a clearing write");
+      status_locked[n] = 1'b1;
+    end
+
+    // a read reaching the bank on the edge at which the copy falls
+    for (int n = 0; n < LANES; n++) begin
+      prepare('0);
+      status_locked[n] = 1'b0;
+      present_read(status_address(n));
+      next_edge();
+      idle_request();
+      if (edge_fell[n]) begin
+        fall_reads++;
+      end
+      #(CHECK_DELAY);
+      if (response_data[1] !== 1'b1 || response_data[3] !== 1'b0) begin
+        mismatch($sformatf("read on the fall's edge gave 0x%08h, expected locked 1 and lock_lost 0", response_data));
+      end
+      present_read(status_address(n));
+      next_edge();
+      idle_request();
+      #(CHECK_DELAY);
+      if (response_data[1] !== 1'b0 || response_data[3] !== 1'b1) begin
+        mismatch($sformatf("read after the fall's edge gave 0x%08h, expected locked 0 and lock_lost 1", response_data));
+      end
+      status_locked[n] = 1'b1;
+    end
+
+    // a clearing write and a read in consecutive cycles, in both orders, with and without a fall between
+    prepare(8'b0000_0011);
+    write_status(0, 32'h0000_0008, 4'b0001);
+    expect_lost(0, 1'b0, "read on the edge after a clearing write");
+    present_read(status_address(1));
+    next_edge();
+    #(CHECK_DELAY);
+    if (response_data[3] !== 1'b1) begin
+      mismatch($sformatf("read on the edge before a clearing write gave 0x%08h", response_data));
+    end
+    present_write(status_address(1), 32'h0000_0008, 4'b0001);
+    next_edge();
+    idle_request();
+    expect_lost(1, 1'b0, "read after a read and a clearing write");
+    prepare(8'b0000_0100);
+    write_status(2, 32'h0000_0008, 4'b0001);
+    status_locked[2] = 1'b0;
+    next_edge();
+    expect_lost(2, 1'b1, "read after a clearing write and a fall");
+    status_locked[2] = 1'b1;
+    next_edge();
+
+    // reset in mid-traffic: a fall while the bank is in reset is not recorded, and the first request
+    // after the release is taken as usual
+    prepare(8'b1111_0000);
+    present_read(status_address(4));
+    fork
+      reset_bank();
+      begin
+        next_edge();
+        status_locked = 8'b1111_1100;
+        present_write(status_address(5), 32'h0000_0008, 4'b0001);
+        next_edge();
+        idle_request();
+      end
+    join
+    // The bank leaves reset on the edge RELEASE_EDGES on. Lane 0 falls on the last edge in reset, lane 1
+    // on the first edge out of it, where a clearing write of lane 2 also meets its fall, and lane 3
+    // falls on the first edge out of it.
+    status_locked = 8'b1111_1111;
+    repeat (RELEASE_EDGES - 1) begin
+      next_edge();
+    end
+    status_locked = 8'b1111_1110;
+    next_edge();
+    status_locked = 8'b1111_0000;
+    present_write(status_address(2), 32'h0000_0008, 4'b0001);
+    next_edge();
+    present_read(status_address(0));
+    next_edge();
+    idle_request();
+    #(CHECK_DELAY);
+    if (response_data[3] !== 1'b0) begin
+      mismatch($sformatf("first read after the release gave 0x%08h for lane 0, which fell in reset", response_data));
+    end
+    for (int n = 0; n < LANES; n++) begin
+      expect_lost(n, n >= 1 && n <= 3, "after the release");
+    end
+    write_status(1, 32'h0000_0008, 4'b0001);
+    expect_lost(1, 1'b0, "cleared after the release");
+
+    // a read held from the release is answered from the first edge out of reset on
+    status_locked = '1;
+    reset_bank();
+    present_read(status_address(3));
+    repeat (RELEASE_EDGES + 1) begin
+      next_edge();
+    end
+    idle_request();
+    for (int n = 0; n < LANES; n++) begin
+      expect_lost(n, 1'b0, "after the second reset");
+    end
+
+    // random traffic against the reference
+    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
+      int lane;
+      lane = $urandom_range(LANES - 1);
+      case ($urandom_range(9))
+        0, 1, 2: present_read(status_address(lane));
+        3, 4: present_write(status_address(lane), $urandom, 4'($urandom));
+        5: present_write(status_address(lane), 32'h0000_0008, 4'b0001);
+        6: present_read(12'($urandom));
+        default: idle_request();
+      endcase
+      if ($urandom_range(5) == 0) begin
+        status_locked[$urandom_range(LANES - 1)] = 1'($urandom);
+      end
+      status_running = 8'($urandom);
+      status_adc_reset = 8'($urandom);
+      status_occupancy[lane] = 13'($urandom);
+      if ($urandom_range(999) == 0) begin
+        fork
+          reset_bank();
+        join_none
+      end
+      next_edge();
+    end
+    idle_request();
+    next_edge();
+    next_edge();
+
+    $display("%0d LANE_STATUS responses compared; %0d clears met a fall, %0d reads met a fall; %0d differ",
+             status_checks, set_clear_meetings, fall_reads, errors);
+    if (errors == 0 && status_checks > 1000 && set_clear_meetings == LANES && fall_reads == LANES) begin
+      $display("BANK LOCK LOST PASS");
+    end else begin
+      $display("BANK LOCK LOST FAIL");
+      $fatal(1, "%0d differences from the reference", errors);
+    end
+    $finish;
+  end
+
+endmodule
