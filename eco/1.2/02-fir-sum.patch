--- a/rtl/fbc_lanes.v
+++ b/rtl/fbc_lanes.v
@@ -137,24 +137,25 @@
                 end
             end
 
-            // stage 3: accumulate; a sum of eight products stays below 2^34 in magnitude
-            wire [34:0] term_re;
-            wire [34:0] term_im;
+            // stage 3: accumulate; a sum of eight products reaches 2^34 in
+            // magnitude (all factors at -32768 - 32768j), so it takes 36 bits
+            wire [35:0] term_re;
+            wire [35:0] term_im;
 
-            assign term_re = {{2{s2_re[32]}}, s2_re};
-            assign term_im = {{2{s2_im[32]}}, s2_im};
+            assign term_re = {{3{s2_re[32]}}, s2_re};
+            assign term_im = {{3{s2_im[32]}}, s2_im};
 
-            reg [34:0] sum0_re;
-            reg [34:0] sum0_im;
+            reg [35:0] sum0_re;
+            reg [35:0] sum0_im;
 
             if ((LANES == 3) && (lane == 2)) begin : g_two_sums
                 reg         op_acc;
                 reg         s1_acc;
                 reg         s2_acc;
-                reg  [34:0] sum1_re;
-                reg  [34:0] sum1_im;
-                wire [34:0] base_re;
-                wire [34:0] base_im;
+                reg  [35:0] sum1_re;
+                reg  [35:0] sum1_im;
+                wire [35:0] base_re;
+                wire [35:0] base_im;
 
                 always @(posedge clk or negedge rst_n) begin
                     if (!rst_n) begin
@@ -171,8 +172,8 @@
                 wire        sum0_clk;
                 wire        sum1_clk;
 
-                assign base_re = s2_clear ? 35'd0 : (s2_acc ? sum1_re : sum0_re);
-                assign base_im = s2_clear ? 35'd0 : (s2_acc ? sum1_im : sum0_im);
+                assign base_re = s2_clear ? 36'd0 : (s2_acc ? sum1_re : sum0_re);
+                assign base_im = s2_clear ? 36'd0 : (s2_acc ? sum1_im : sum0_im);
 
                 fbc_clock_gate u_sum0_gate (
                     .clk         (clk),
@@ -190,8 +191,8 @@
 
                 always @(posedge sum0_clk or negedge rst_n) begin
                     if (!rst_n) begin
-                        sum0_re <= 35'd0;
-                        sum0_im <= 35'd0;
+                        sum0_re <= 36'd0;
+                        sum0_im <= 36'd0;
                     end else begin
                         sum0_re <= base_re + term_re;
                         sum0_im <= base_im + term_im;
@@ -200,23 +201,23 @@
 
                 always @(posedge sum1_clk or negedge rst_n) begin
                     if (!rst_n) begin
-                        sum1_re <= 35'd0;
-                        sum1_im <= 35'd0;
+                        sum1_re <= 36'd0;
+                        sum1_im <= 36'd0;
                     end else begin
                         sum1_re <= base_re + term_re;
                         sum1_im <= base_im + term_im;
                     end
                 end
 
-                assign acc1_re[36*lane +: 36] = {sum1_re[34], sum1_re};
-                assign acc1_im[36*lane +: 36] = {sum1_im[34], sum1_im};
+                assign acc1_re[36*lane +: 36] = sum1_re;
+                assign acc1_im[36*lane +: 36] = sum1_im;
             end else begin : g_one_sum
-                wire [34:0] base_re;
-                wire [34:0] base_im;
+                wire [35:0] base_re;
+                wire [35:0] base_im;
                 wire        sum0_clk;
 
-                assign base_re = s2_clear ? 35'd0 : sum0_re;
-                assign base_im = s2_clear ? 35'd0 : sum0_im;
+                assign base_re = s2_clear ? 36'd0 : sum0_re;
+                assign base_im = s2_clear ? 36'd0 : sum0_im;
 
                 fbc_clock_gate u_sum0_gate (
                     .clk         (clk),
@@ -227,8 +228,8 @@
 
                 always @(posedge sum0_clk or negedge rst_n) begin
                     if (!rst_n) begin
-                        sum0_re <= 35'd0;
-                        sum0_im <= 35'd0;
+                        sum0_re <= 36'd0;
+                        sum0_im <= 36'd0;
                     end else begin
                         sum0_re <= base_re + term_re;
                         sum0_im <= base_im + term_im;
@@ -239,8 +240,8 @@
                 assign acc1_im[36*lane +: 36] = 36'd0;
             end
 
-            assign acc0_re[36*lane +: 36] = {sum0_re[34], sum0_re};
-            assign acc0_im[36*lane +: 36] = {sum0_im[34], sum0_im};
+            assign acc0_re[36*lane +: 36] = sum0_re;
+            assign acc0_im[36*lane +: 36] = sum0_im;
         end
     endgenerate
 
