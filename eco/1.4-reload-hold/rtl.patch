--- a/rtl/regs_core.sv
+++ b/rtl/regs_core.sv
@@ -40,6 +40,7 @@
   // SYNCHRONIZERS
   logic req_seen;
   logic pclk_in_reset;
+  logic [3:0] control_seen;
 
   sync_bit u_req_sync (
     .clk   (core_clk),
@@ -59,28 +60,28 @@
     .clk   (core_clk),
     .rst_n (core_rst_n),
     .d     (control[0]),
-    .q     (lane_enable[0])
+    .q     (control_seen[0])
   );
 
   sync_bit u_enable_sync1 (
     .clk   (core_clk),
     .rst_n (core_rst_n),
     .d     (control[1]),
-    .q     (lane_enable[1])
+    .q     (control_seen[1])
   );
 
   sync_bit u_enable_sync2 (
     .clk   (core_clk),
     .rst_n (core_rst_n),
     .d     (control[2]),
-    .q     (lane_enable[2])
+    .q     (control_seen[2])
   );
 
   sync_bit u_enable_sync3 (
     .clk   (core_clk),
     .rst_n (core_rst_n),
     .d     (control[3]),
-    .q     (lane_enable[3])
+    .q     (control_seen[3])
   );
 
   // Feed the pclk synchronizer from a flop rather than from the reset net.
@@ -97,6 +98,7 @@
   logic accept;
   logic write_config;
   logic clear_counters;
+  logic load_finished;
   logic is_counter;
   logic [4:0] counter_index;
 
@@ -104,6 +106,7 @@
   assign accept = serve && (req_load || core_ready);
   assign write_config = accept && req_write && req_addr[5:2] == 4'd1;
   assign clear_counters = accept && req_write && req_addr == ADDR_COUNTER_CLEAR;
+  assign load_finished = accept && req_load && req_addr == ADDR_WINDOW;
   assign is_counter = req_addr >= ADDR_COUNTER_FIRST && req_addr <= ADDR_COUNTER_LAST;
   assign counter_index = req_addr[4:0] - ADDR_COUNTER_FIRST[4:0];
 
@@ -130,16 +133,39 @@
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       config_loaded <= 1'b0;
-    end else if (accept && req_load && req_addr == ADDR_WINDOW) begin
+    end else if (load_finished) begin
       config_loaded <= 1'b1;
     end
   end
 
+  // RELOAD AFTER A PCLK RESET
+  // From the cycle in which the core sees a pclk reset until the WINDOW
+  // transfer of the reload that follows it is accepted, the core holds every
+  // lane disabled and core_ready low. WINDOW is the last of the five load
+  // transfers, so no lane runs while its offset changes. Lane enables and
+  // core_ready leave the hold in the same cycle, so a held lane counts no
+  // drop. A core reset clears the hold, since core_ready then waits for
+  // its own load.
+  logic reload_pending;
+  logic reload_pending_next;
+
+  assign reload_pending_next = pclk_in_reset || (reload_pending && !load_finished);
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      reload_pending <= 1'b0;
+    end else begin
+      reload_pending <= reload_pending_next;
+    end
+  end
+
+  assign lane_enable = control_seen & {4{!reload_pending}};
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       core_ready <= 1'b0;
     end else begin
-      core_ready <= sweeps_done && config_loaded;
+      core_ready <= sweeps_done && config_loaded && !reload_pending_next;
     end
   end
 
