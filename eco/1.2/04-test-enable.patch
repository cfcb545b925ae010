--- a/rtl/jijiga_fbc.v
+++ b/rtl/jijiga_fbc.v
@@ -209,7 +209,7 @@
     fbc_rx_port u_rx_port (
         .clk          (rx_clk_m),
         .rst_n        (rx_rst_sync_n),
-        .test_enable  (test_mode),
+        .test_enable  (scan_en),
         .rxs_valid    (rxs_valid),
         .rxs_ready    (rxs_ready),
         .rxs_sof      (rxs_sof),
@@ -227,7 +227,7 @@
     fbc_cdc_fifo #(
         .WIDTH (119)
     ) u_rx_fifo (
-        .test_enable  (test_mode),
+        .test_enable  (scan_en),
         .wr_clk       (rx_clk_m),
         .wr_rst_n     (rx_rst_sync_n),
         .wr_valid     (rxp_valid),
@@ -246,7 +246,7 @@
     fbc_cdc_fifo #(
         .WIDTH (135)
     ) u_tx_fifo (
-        .test_enable  (test_mode),
+        .test_enable  (scan_en),
         .wr_clk       (core_clk_g),
         .wr_rst_n     (core_rst_region_n[3]),
         .wr_valid     (txf_valid),
@@ -264,7 +264,7 @@
     fbc_tx_port u_tx_port (
         .clk          (tx_clk_m),
         .rst_n        (tx_rst_sync_n),
-        .test_enable  (test_mode),
+        .test_enable  (scan_en),
         .fifo_valid   (txp_valid),
         .fifo_ready   (txp_ready),
         .fifo_sof     (txp_sof),
@@ -282,7 +282,7 @@
     fbc_pkt_port u_pkt_port (
         .clk           (cfg_clk_m),
         .rst_n         (cfg_rst_sync_n),
-        .test_enable   (test_mode),
+        .test_enable   (scan_en),
         .pkt_in_valid  (pkt_in_valid),
         .pkt_in_ready  (pkt_in_ready),
         .pkt_in_data   (pkt_in_data),
@@ -302,7 +302,7 @@
     fbc_cfg_cdc u_cfg_cdc (
         .cfg_clk     (cfg_clk_m),
         .cfg_rst_n   (cfg_rst_sync_n),
-        .test_enable (test_mode),
+        .test_enable (scan_en),
         .req_valid   (pkt_req_valid),
         .req_ready   (pkt_req_ready),
         .req_write   (pkt_req_write),
@@ -326,7 +326,7 @@
     fbc_regs u_regs (
         .clk            (core_clk_g),
         .rst_n          (core_rst_region_n[0]),
-        .test_enable    (test_mode),
+        .test_enable    (scan_en),
         .reg_req        (reg_req),
         .reg_write      (reg_write),
         .reg_addr       (reg_addr),
@@ -367,7 +367,7 @@
     fbc_jacobi u_jacobi (
         .clk               (core_clk_g),
         .rst_n             (core_rst_region_n[2]),
-        .test_enable       (test_mode),
+        .test_enable       (scan_en),
         .eig_rx_enable     (eig_rx_enable),
         .eig_rx_write      (eig_rx_write),
         .eig_rx_addr       (eig_rx_addr),
@@ -560,7 +560,7 @@
     ) u_sched (
         .clk             (core_clk_g),
         .rst_n           (core_rst_region_n[0]),
-        .test_enable     (test_mode),
+        .test_enable     (scan_en),
         .init_all_done   (init_all_done),
         .rxf_valid       (rxf_valid),
         .rxf_ready       (rxf_ready),
@@ -640,7 +640,7 @@
     ) u_lanes (
         .clk           (core_clk_g),
         .rst_n         (core_rst_region_n[1]),
-        .test_enable   (test_mode),
+        .test_enable   (scan_en),
         .op_load       (lane_load),
         .op_source     (lane_source),
         .op_conj       (lane_conj),
@@ -661,7 +661,7 @@
     ) u_spatial (
         .clk               (core_clk_g),
         .rst_n             (core_rst_region_n[0]),
-        .test_enable       (test_mode),
+        .test_enable       (scan_en),
         .init_done         (spatial_init_done),
         .weights_enable    (weights_enable),
         .weights_write     (weights_write),
@@ -718,7 +718,7 @@
     ) u_canceller (
         .clk                (core_clk_g),
         .rst_n              (core_rst_region_n[1]),
-        .test_enable        (test_mode),
+        .test_enable        (scan_en),
         .init_done          (canceller_init_done),
         .taps0_read_enable  (taps0_read_enable),
         .taps0_read_addr    (taps0_read_addr),
@@ -793,7 +793,7 @@
     fbc_tracker u_tracker (
         .clk              (core_clk_g),
         .rst_n            (core_rst_region_n[2]),
-        .test_enable      (test_mode),
+        .test_enable      (scan_en),
         .init_done        (tracker_init_done),
         .leak0_enable     (leak0_enable),
         .leak0_write      (leak0_write),
@@ -831,7 +831,7 @@
     fbc_gain u_gain (
         .clk           (core_clk_g),
         .rst_n         (core_rst_region_n[3]),
-        .test_enable   (test_mode),
+        .test_enable   (scan_en),
         .gain_event    (gain_event),
         .gain_vector   (gain_vector),
         .gain_sof      (gain_sof),
