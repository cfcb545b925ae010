--- a/rtl/fbc_spatial.v
+++ b/rtl/fbc_spatial.v
@@ -240,18 +240,19 @@
         end
     end
 
-    // spread sum with rounding and probe, saturated as it is taken; a spread
-    // sum of two products stays below 2^32 in magnitude
-    wire [32:0] spread_re;
-    wire [32:0] spread_im;
+    // Spread sum with rounding and probe, saturated as it is taken. Two
+    // products of -32768 - 32768j sum to 2^32 in the imaginary part, so the
+    // spread keeps 34 bits.
+    wire [33:0] spread_re;
+    wire [33:0] spread_im;
 
     generate
         if (LANES == 2) begin : g_t_two
-            assign spread_re = acc0_re[32:0] + acc0_re[68:36];
-            assign spread_im = acc0_im[32:0] + acc0_im[68:36];
+            assign spread_re = acc0_re[33:0] + acc0_re[69:36];
+            assign spread_im = acc0_im[33:0] + acc0_im[69:36];
         end else begin : g_t_three
-            assign spread_re = acc0_re[104:72];
-            assign spread_im = acc0_im[104:72];
+            assign spread_re = acc0_re[105:72];
+            assign spread_im = acc0_im[105:72];
         end
     endgenerate
 
@@ -265,8 +266,8 @@
     assign level = {1'b0, probe_level};
     assign probe_re = t_probe[2*t_antenna] ? {-level, 14'd0} : {level, 14'd0};
     assign probe_im = t_probe[2*t_antenna+1] ? {-level, 14'd0} : {level, 14'd0};
-    assign sum_re = {spread_re[32], spread_re} + {{11{probe_re[22]}}, probe_re} + 34'd8192;
-    assign sum_im = {spread_im[32], spread_im} + {{11{probe_im[22]}}, probe_im} + 34'd8192;
+    assign sum_re = spread_re + {{11{probe_re[22]}}, probe_re} + 34'd8192;
+    assign sum_im = spread_im + {{11{probe_im[22]}}, probe_im} + 34'd8192;
     assign t_next = {sat_shift14(sum_im), sat_shift14(sum_re)};
 
     genvar b;
