--- a/rtl/asrc_register_bank.sv
+++ b/rtl/asrc_register_bank.sv
@@ -262,6 +262,26 @@
     copy_cm_corr <= status_cm_corr;
   end
 
+  // LOCK LOSS
+
+  logic [7:0] lock_lost;
+
+  for (genvar n = 0; n < 8; n++) begin : g_lock
+    logic lock_clear;
+
+    assign lock_clear = write & lane_space & (lane_index == n) & (lane_offset == 5'h0C) & request_strobe[0] & request_data[3];
+
+    always_ff @(posedge axi_clk) begin
+      if (!reset_n) begin
+        lock_lost[n] <= 1'b0;
+      end else if (copy_locked[n] & ~status_locked[n]) begin
+        lock_lost[n] <= 1'b1;
+      end else if (lock_clear) begin
+        lock_lost[n] <= 1'b0;
+      end
+    end
+  end
+
   // READ MUX
 
   logic [31:0] global_read;
@@ -283,7 +303,8 @@
       5'h00: lane_read = lane_ctrl_word[lane_index];
       5'h04: lane_read = lane_setpoint_word[lane_index];
       5'h08: lane_read = setting_ratio_nom[lane_index];
-      5'h0C: lane_read = {3'h0, copy_occupancy[lane_index], 13'h0000, copy_adc_reset[lane_index], copy_locked[lane_index], copy_running[lane_index]};
+      5'h0C: lane_read = {3'h0, copy_occupancy[lane_index], 12'h000, lock_lost[lane_index], copy_adc_reset[lane_index], copy_locked[lane_index],
+                          copy_running[lane_index]};
       5'h10: lane_read = copy_ratio[lane_index];
       5'h14: lane_read = {{4{copy_integral[lane_index][27]}}, copy_integral[lane_index]};
       5'h18: lane_read = {16'h0000, copy_slip_count[lane_index]};
