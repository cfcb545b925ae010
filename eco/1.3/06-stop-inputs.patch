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
@@ -59,7 +62,8 @@
     reg  [2:0] state;
     reg  [4:0] wait_count;
     reg        stop_hold;
-    reg        gate_closed;
+    reg        gate_open;
+    wire       gate_closed;
     reg        stop_ack;
 
     // test clock muxes
@@ -85,15 +89,19 @@
     );
 
     // core root gate
+    // The register holds the enable itself, so no logic lies between it and
+    // the gate, where capture could not see it while test_mode holds the
+    // gate open.
     assign gate_test = test_mode | scan_en;
 
     fbc_clock_gate u_root_gate (
         .clk         (core_clk),
-        .enable      (~gate_closed),
+        .enable      (gate_open),
         .test_enable (gate_test),
         .gated_clk   (core_clk_g)
     );
 
+    assign gate_closed = ~gate_open;
     assign core_stopped = gate_closed;
 
     // core reset and regional release
@@ -213,6 +221,37 @@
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
@@ -225,15 +264,17 @@
 
     // Stop sequence. The drain wait of 32 cycles lets the last vector written
     // by the scheduler reach the tx port before its idle flag is believed.
+    // The gate is closed exactly in ACK and STOPPED.
     always @(posedge core_clk) begin
         if (!stop_clear_n) begin
             state <= IDLE;
             wait_count <= 5'd0;
             park_req <= 1'b0;
             stop_hold <= 1'b0;
-            gate_closed <= 1'b0;
+            gate_open <= 1'b1;
             stop_ack <= 1'b0;
         end else begin
+            gate_open <= 1'b1;
             case (state)
                 IDLE: begin
                     if (stop_request) begin
@@ -245,7 +286,7 @@
                     wait_count <= 5'd0;
                     if (!stop_request) begin
                         state <= UNPARK;
-                    end else if (sched_parked) begin
+                    end else if (sched_parked_core) begin
                         state <= DRAIN;
                     end
                 end
@@ -255,7 +296,7 @@
                     end
                     if (!stop_request) begin
                         state <= UNPARK;
-                    end else if (wait_count == 5'd31 && (tx_idle_core || txf_peer_down)) begin
+                    end else if (wait_count == 5'd31 && (tx_idle_core || txf_peer_down_core)) begin
                         stop_hold <= 1'b1;
                         state <= HOLD;
                     end
@@ -263,19 +304,21 @@
                 HOLD: begin
                     if (!stop_request) begin
                         state <= UNPARK;
-                    end else if (rxf_peer_down && txf_peer_down) begin
-                        gate_closed <= 1'b1;
+                    end else if (rxf_peer_down_core && txf_peer_down_core) begin
+                        gate_open <= 1'b0;
                         state <= ACK;
                     end
                 end
                 ACK: begin
+                    gate_open <= 1'b0;
                     stop_ack <= 1'b1;
                     state <= STOPPED;
                 end
                 STOPPED: begin
                     if (!stop_request) begin
-                        gate_closed <= 1'b0;
                         state <= UNPARK;
+                    end else begin
+                        gate_open <= 1'b0;
                     end
                 end
                 UNPARK: begin
