--- a/rtl/fbc_clkrst.v
+++ b/rtl/fbc_clkrst.v
@@ -48,6 +48,9 @@
     wire       stop_clear_n;
     wire       stop_request;
     wire       tx_idle_core;
+    wire       sched_parked_core;
+    wire       rxf_peer_down_core;
+    wire       txf_peer_down_core;
     wire       rx_running;
     wire       tx_running;
     wire       rx_reset_in_n;
@@ -213,6 +216,37 @@
         .q     (tx_idle_core)
     );
 
+    // core reset clears these asynchronously
+    fbc_sync #(
+        .STAGES (2),
+        .WIDTH  (1)
+    ) u_sched_parked_sync (
+        .clk   (core_clk),
+        .rst_n (1'b1),
+        .d     (sched_parked),
+        .q     (sched_parked_core)
+    );
+
+    fbc_sync #(
+        .STAGES (2),
+        .WIDTH  (1)
+    ) u_rxf_peer_down_sync (
+        .clk   (core_clk),
+        .rst_n (1'b1),
+        .d     (rxf_peer_down),
+        .q     (rxf_peer_down_core)
+    );
+
+    fbc_sync #(
+        .STAGES (2),
+        .WIDTH  (1)
+    ) u_txf_peer_down_sync (
+        .clk   (core_clk),
+        .rst_n (1'b1),
+        .d     (txf_peer_down),
+        .q     (txf_peer_down_core)
+    );
+
     fbc_sync #(
         .STAGES (2),
         .WIDTH  (1)
@@ -225,6 +259,7 @@
 
     // Stop sequence. The drain wait of 32 cycles lets the last vector written
     // by the scheduler reach the tx port before its idle flag is believed.
+    // The gate is closed exactly in ACK and STOPPED.
     always @(posedge core_clk) begin
         if (!stop_clear_n) begin
             state <= IDLE;
@@ -234,6 +269,7 @@
             gate_closed <= 1'b0;
             stop_ack <= 1'b0;
         end else begin
+            gate_closed <= 1'b0;
             case (state)
                 IDLE: begin
                     if (stop_request) begin
@@ -245,7 +281,7 @@
                     wait_count <= 5'd0;
                     if (!stop_request) begin
                         state <= UNPARK;
-                    end else if (sched_parked) begin
+                    end else if (sched_parked_core) begin
                         state <= DRAIN;
                     end
                 end
@@ -255,7 +291,7 @@
                     end
                     if (!stop_request) begin
                         state <= UNPARK;
-                    end else if (wait_count == 5'd31 && (tx_idle_core || txf_peer_down)) begin
+                    end else if (wait_count == 5'd31 && (tx_idle_core || txf_peer_down_core)) begin
                         stop_hold <= 1'b1;
                         state <= HOLD;
                     end
@@ -263,19 +299,21 @@
                 HOLD: begin
                     if (!stop_request) begin
                         state <= UNPARK;
-                    end else if (rxf_peer_down && txf_peer_down) begin
+                    end else if (rxf_peer_down_core && txf_peer_down_core) begin
                         gate_closed <= 1'b1;
                         state <= ACK;
                     end
                 end
                 ACK: begin
+                    gate_closed <= 1'b1;
                     stop_ack <= 1'b1;
                     state <= STOPPED;
                 end
                 STOPPED: begin
                     if (!stop_request) begin
-                        gate_closed <= 1'b0;
                         state <= UNPARK;
+                    end else begin
+                        gate_closed <= 1'b1;
                     end
                 end
                 UNPARK: begin
