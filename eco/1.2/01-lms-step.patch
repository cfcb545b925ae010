--- a/rtl/fbc_canceller.v
+++ b/rtl/fbc_canceller.v
@@ -287,18 +287,19 @@
     end
 
     // LMS update: shift, then add to the tap and saturate into the port register.
-    // An LMS sum is a single product, below 2^31 in magnitude, so the low 32
-    // bits of the accumulator carry it whole. The shift is at least 13, so
-    // only bits 31 to 13 enter a shifter by LMS_SHIFT.
-    wire [18:0] product0_re;
-    wire [18:0] product0_im;
-    wire [18:0] product1_re;
-    wire [18:0] product1_im;
-
-    assign product0_re = acc0_re[31:13];
-    assign product0_im = acc0_im[31:13];
-    assign product1_re = acc0_re[67:49];
-    assign product1_im = acc0_im[67:49];
+    // An LMS sum is a single product, at most 2^31 in magnitude, which
+    // e = zh = -32768 - 32768j reaches, so the low 33 bits of the accumulator
+    // carry it whole. The shift is at least 13, so only bits 32 to 13 enter a
+    // shifter by LMS_SHIFT.
+    wire [19:0] product0_re;
+    wire [19:0] product0_im;
+    wire [19:0] product1_re;
+    wire [19:0] product1_im;
+
+    assign product0_re = acc0_re[32:13];
+    assign product0_im = acc0_im[32:13];
+    assign product1_re = acc0_re[68:49];
+    assign product1_im = acc0_im[68:49];
 
     reg        u1_valid;
     reg        u1_write;
@@ -312,10 +313,10 @@
     wire [19:0] shifted1_re;
     wire [19:0] shifted1_im;
 
-    assign shifted0_re = $signed({product0_re[18], product0_re}) >>> lms_shift;
-    assign shifted0_im = $signed({product0_im[18], product0_im}) >>> lms_shift;
-    assign shifted1_re = $signed({product1_re[18], product1_re}) >>> lms_shift;
-    assign shifted1_im = $signed({product1_im[18], product1_im}) >>> lms_shift;
+    assign shifted0_re = $signed(product0_re) >>> lms_shift;
+    assign shifted0_im = $signed(product0_im) >>> lms_shift;
+    assign shifted1_re = $signed(product1_re) >>> lms_shift;
+    assign shifted1_im = $signed(product1_im) >>> lms_shift;
 
     // taps of the pair being updated: lane 0 writes tap j, lane 1 tap 2 + j
     wire [31:0] old0;
