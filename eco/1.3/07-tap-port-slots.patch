--- a/rtl/fbc_sched.v
+++ b/rtl/fbc_sched.v
@@ -140,8 +140,13 @@
     localparam [4:0] SLOT_CLEAR   = 5'd9;
     localparam [4:0] SLOT_BUS_WT  = L2 ? 5'd18 : 5'd15;
     localparam [4:0] SLOT_BUS_HIS = L2 ? 5'd12 : 5'd1;
-    localparam [4:0] SLOT_BUS_TPA = L2 ? 5'd14 : 5'd10;
-    localparam [4:0] SLOT_BUS_TPB = L2 ? 5'd14 : 5'd13;
+
+    // Register-port tap accesses land two slots on (slot 16, or 10 at three
+    // lanes), where neither port of any tap memory is busy and no LMS update
+    // is between reading a tap and writing it back, so that a register write
+    // neither meets a read of its word nor is lost to a write-back.
+    localparam [4:0] SLOT_BUS_TPA = L2 ? 5'd14 : 5'd8;
+    localparam [4:0] SLOT_BUS_TPB = L2 ? 5'd14 : 5'd8;
     localparam [4:0] SLOT_BUS_LK  = L2 ? 5'd16 : 5'd13;
 
     integer k;
