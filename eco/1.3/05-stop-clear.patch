--- a/rtl/fbc_clkrst.v
+++ b/rtl/fbc_clkrst.v
@@ -45,6 +45,7 @@
 
     wire       core_sync_n;
     wire       stop_rst_n;
+    wire       stop_clear_n;
     wire       stop_request;
     wire       tx_idle_core;
     wire       rx_running;
@@ -178,12 +179,26 @@
         .rst_out_n (stop_rst_n)
     );
 
+    // The sequence drives the root gate's enable, which may change only in
+    // step with core_clk, so it is cleared synchronously, from the handshake
+    // reset passed through two more flops. Its input synchronizers need no
+    // reset, because that clear outlasts their first two cycles.
+    fbc_sync #(
+        .STAGES (2),
+        .WIDTH  (1)
+    ) u_stop_clear_sync (
+        .clk   (core_clk),
+        .rst_n (1'b1),
+        .d     (stop_rst_n),
+        .q     (stop_clear_n)
+    );
+
     fbc_sync #(
         .STAGES (2),
         .WIDTH  (1)
     ) u_request_sync (
         .clk   (core_clk),
-        .rst_n (stop_rst_n),
+        .rst_n (1'b1),
         .d     (sup_stop_req),
         .q     (stop_request)
     );
@@ -193,7 +208,7 @@
         .WIDTH  (1)
     ) u_tx_idle_sync (
         .clk   (core_clk),
-        .rst_n (stop_rst_n),
+        .rst_n (1'b1),
         .d     (tx_idle),
         .q     (tx_idle_core)
     );
@@ -210,8 +225,8 @@
 
     // Stop sequence. The drain wait of 32 cycles lets the last vector written
     // by the scheduler reach the tx port before its idle flag is believed.
-    always @(posedge core_clk or negedge stop_rst_n) begin
-        if (!stop_rst_n) begin
+    always @(posedge core_clk) begin
+        if (!stop_clear_n) begin
             state <= IDLE;
             wait_count <= 5'd0;
             park_req <= 1'b0;
