// The datapath units and their memories as jijiga_fbc connects them, with the
// nets the unit testbenches drive, for inclusion inside a testbench module

    // nets of the top level that the datapath uses
    wire         core_clk_g = clk;
    wire [3:0]   core_rst_region_n = {4{rst_n}};
    wire         init_all_done;
    wire         dp_init_done;
    wire         jac_init_done = 1'b1;

    reg          rxf_valid = 1'b0;
    wire         rxf_ready;
    reg          rxf_sof = 1'b0;
    reg  [5:0]   rxf_subband = 6'd0;
    reg  [111:0] rxf_data = 112'd0;
    reg          rxf_peer_down = 1'b0;
    wire         txf_valid;
    reg          txf_ready = 1'b1;
    wire         txf_sof;
    wire [5:0]   txf_subband;
    wire [127:0] txf_data;
    reg          txf_peer_down = 1'b0;
    wire [15:0]  tx_drops;
    reg          park_req = 1'b0;
    reg          rx_parked_core = 1'b0;
    wire         sched_parked;

    reg          lms_enable = 1'b1;
    reg          tracker_enable = 1'b1;
    reg  [7:0]   probe_level = 8'd8;
    reg  [3:0]   probe_delay = 4'd2;
    reg  [3:0]   track_shift = 4'd6;
    reg  [3:0]   lms_shift = 4'd8;
    reg  [7:0]   relay_gain = 8'd64;
    reg  [7:0]   gain_limit = 8'd200;
    wire [7:0]   rf_gain;
    wire         rf_gain_valid;

    reg          mem_req = 1'b0;
    reg          mem_write = 1'b0;
    reg  [3:0]   mem_sel = 4'd0;
    reg  [10:0]  mem_addr = 11'd0;
    reg  [63:0]  mem_wdata = 64'd0;
    wire         dp_mem_ack;
    wire [63:0]  dp_mem_rdata;

    reg          jac_leak_req = 1'b0;
    reg  [5:0]   jac_leak_subband = 6'd0;
    wire         leak_jac_grant;
    wire         leak_jac_valid;
    wire [127:0] leak_jac_data;
    reg          jac_wt_req = 1'b0;
    reg  [5:0]   jac_wt_subband = 6'd0;
    reg          jac_wt_clear_taps = 1'b0;
    wire         wt_jac_grant;
    reg          jac_wt_valid = 1'b0;
    reg  [63:0]  jac_wt_data = 64'd0;

    assign init_all_done = jac_init_done & dp_init_done;

    // datapath as instantiated in jijiga_fbc
    wire [LANES-1:0]      lane_load;
    wire [LANES-1:0]      lane_source;
    wire [LANES-1:0]      lane_conj;
    wire [LANES-1:0]      lane_clear;
    wire [LANES-1:0]      lane_acc_select;
    wire [32*LANES-1:0]   spatial_a;
    wire [32*LANES-1:0]   spatial_b;
    wire [32*LANES-1:0]   canceller_a;
    wire [32*LANES-1:0]   canceller_b;
    wire [36*LANES-1:0]   acc0_re;
    wire [36*LANES-1:0]   acc0_im;
    wire [36*LANES-1:0]   acc1_re;
    wire [36*LANES-1:0]   acc1_im;

    wire         dp_pop;
    wire         sp_op_transmit;
    wire [1:0]   sp_op_antenna;
    wire         sp_op_k;
    wire         sp_op_delay;
    wire         wt_read;
    wire [2:0]   wt_word;
    wire [5:0]   wt_subband;
    wire         y_capture;
    wire         t_sum;
    wire [1:0]   t_antenna;
    wire [7:0]   t_probe;
    wire         dp_copy;
    wire         wt_go;
    wire         bus_wt_go;
    wire         cn_op_lms;
    wire         cn_op_j;
    wire         hist_read;
    wire [1:0]   hist_d;
    wire         hist_push;
    wire         hist_zero;
    wire [5:0]   hist_subband;
    wire [1:0]   tap_read;
    wire [11:0]  tap_subband;
    wire [3:0]   tap_d;
    wire         f_capture;
    wire         lms_update;
    wire         lms_j;
    wire [1:0]   lms_d;
    wire [5:0]   lms_subband;
    wire         lms_write;
    wire         clear_go;
    wire [1:0]   clear_d;
    wire         bus_hist_go;
    wire         bus_tapa_go;
    wire         bus_tapb_go;
    wire         trk_read;
    wire [1:0]   trk_antenna;
    wire [5:0]   trk_subband;
    wire [7:0]   trk_probe;
    wire         leak_go;
    wire         bus_leak_go;
    wire         gain_event;
    wire         gain_vector;
    wire         gain_sof;
    wire         gain_last;
    wire         gain_close;

    wire [111:0] dp_x;
    wire [63:0]  dp_y;
    wire [63:0]  dp_z;
    wire [63:0]  dp_z_tx;
    wire [63:0]  dp_e;
    wire [18:0]  leak_level;
    wire         clear_request;
    wire [5:0]   clear_subband;

    wire         spatial_init_done;
    wire         canceller_init_done;
    wire         tracker_init_done;
    wire         spatial_mem_ack;
    wire [63:0]  spatial_mem_rdata;
    wire         canceller_mem_ack;
    wire [63:0]  canceller_mem_rdata;
    wire         tracker_mem_ack;
    wire [63:0]  tracker_mem_rdata;

    wire         weights_enable;
    wire         weights_write;
    wire [8:0]   weights_addr;
    wire [63:0]  weights_wdata;
    wire [63:0]  weights_rdata;
    wire         leak0_enable;
    wire         leak0_write;
    wire [7:0]   leak0_addr;
    wire [63:0]  leak0_wdata;
    wire [63:0]  leak0_rdata;
    wire         leak1_enable;
    wire         leak1_write;
    wire [7:0]   leak1_addr;
    wire [63:0]  leak1_wdata;
    wire [63:0]  leak1_rdata;
    wire         history_enable;
    wire         history_write;
    wire [7:0]   history_addr;
    wire [63:0]  history_wdata;
    wire [63:0]  history_rdata;
    wire         taps0_read_enable;
    wire [7:0]   taps0_read_addr;
    wire [31:0]  taps0_rdata;
    wire         taps0_write_enable;
    wire [7:0]   taps0_write_addr;
    wire [31:0]  taps0_wdata;
    wire         taps1_read_enable;
    wire [7:0]   taps1_read_addr;
    wire [31:0]  taps1_rdata;
    wire         taps1_write_enable;
    wire [7:0]   taps1_write_addr;
    wire [31:0]  taps1_wdata;
    wire         taps2_read_enable;
    wire [7:0]   taps2_read_addr;
    wire [31:0]  taps2_rdata;
    wire         taps2_write_enable;
    wire [7:0]   taps2_write_addr;
    wire [31:0]  taps2_wdata;
    wire         taps3_read_enable;
    wire [7:0]   taps3_read_addr;
    wire [31:0]  taps3_rdata;
    wire         taps3_write_enable;
    wire [7:0]   taps3_write_addr;
    wire [31:0]  taps3_wdata;

    assign dp_init_done = spatial_init_done & canceller_init_done & tracker_init_done;
    assign dp_mem_ack = spatial_mem_ack | canceller_mem_ack | tracker_mem_ack;
    assign dp_mem_rdata = spatial_mem_rdata | canceller_mem_rdata | tracker_mem_rdata;

    fbc_sched #(
        .LANES (LANES)
    ) u_sched (
        .clk             (core_clk_g),
        .rst_n           (core_rst_region_n[0]),
        .test_enable     (1'b0),
        .init_all_done   (init_all_done),
        .rxf_valid       (rxf_valid),
        .rxf_ready       (rxf_ready),
        .rxf_sof         (rxf_sof),
        .rxf_subband     (rxf_subband),
        .rxf_peer_down   (rxf_peer_down),
        .pop             (dp_pop),
        .txf_valid       (txf_valid),
        .txf_ready       (txf_ready),
        .txf_sof         (txf_sof),
        .txf_subband     (txf_subband),
        .txf_peer_down   (txf_peer_down),
        .tx_drops        (tx_drops),
        .park_req        (park_req),
        .rx_parked       (rx_parked_core),
        .sched_parked    (sched_parked),
        .lms_enable      (lms_enable),
        .tracker_enable  (tracker_enable),
        .probe_delay     (probe_delay),
        .jac_wt_req      (jac_wt_req),
        .jac_wt_subband  (jac_wt_subband),
        .lane_load       (lane_load),
        .lane_source     (lane_source),
        .lane_conj       (lane_conj),
        .lane_clear      (lane_clear),
        .lane_acc_select (lane_acc_select),
        .sp_op_transmit  (sp_op_transmit),
        .sp_op_antenna   (sp_op_antenna),
        .sp_op_k         (sp_op_k),
        .sp_op_delay     (sp_op_delay),
        .wt_read         (wt_read),
        .wt_word         (wt_word),
        .wt_subband      (wt_subband),
        .y_capture       (y_capture),
        .t_sum           (t_sum),
        .t_antenna       (t_antenna),
        .t_probe         (t_probe),
        .copy            (dp_copy),
        .wt_go           (wt_go),
        .bus_wt_go       (bus_wt_go),
        .cn_op_lms       (cn_op_lms),
        .cn_op_j         (cn_op_j),
        .hist_read       (hist_read),
        .hist_d          (hist_d),
        .hist_push       (hist_push),
        .hist_zero       (hist_zero),
        .hist_subband    (hist_subband),
        .tap_read        (tap_read),
        .tap_subband     (tap_subband),
        .tap_d           (tap_d),
        .f_capture       (f_capture),
        .lms_update      (lms_update),
        .lms_j           (lms_j),
        .lms_d           (lms_d),
        .lms_subband     (lms_subband),
        .lms_write       (lms_write),
        .clear_go        (clear_go),
        .clear_d         (clear_d),
        .bus_hist_go     (bus_hist_go),
        .bus_tapa_go     (bus_tapa_go),
        .bus_tapb_go     (bus_tapb_go),
        .trk_read        (trk_read),
        .trk_antenna     (trk_antenna),
        .trk_subband     (trk_subband),
        .trk_probe       (trk_probe),
        .leak_go         (leak_go),
        .bus_leak_go     (bus_leak_go),
        .gain_event      (gain_event),
        .gain_vector     (gain_vector),
        .gain_sof        (gain_sof),
        .gain_last       (gain_last),
        .gain_close      (gain_close)
    );

    fbc_lanes #(
        .LANES (LANES)
    ) u_lanes (
        .clk           (core_clk_g),
        .rst_n         (core_rst_region_n[1]),
        .test_enable   (1'b0),
        .op_load       (lane_load),
        .op_source     (lane_source),
        .op_conj       (lane_conj),
        .op_clear      (lane_clear),
        .op_acc_select (lane_acc_select),
        .spatial_a     (spatial_a),
        .spatial_b     (spatial_b),
        .canceller_a   (canceller_a),
        .canceller_b   (canceller_b),
        .acc0_re       (acc0_re),
        .acc0_im       (acc0_im),
        .acc1_re       (acc1_re),
        .acc1_im       (acc1_im)
    );

    fbc_spatial #(
        .LANES (LANES)
    ) u_spatial (
        .clk               (core_clk_g),
        .rst_n             (core_rst_region_n[0]),
        .test_enable       (1'b0),
        .init_done         (spatial_init_done),
        .weights_enable    (weights_enable),
        .weights_write     (weights_write),
        .weights_addr      (weights_addr),
        .weights_wdata     (weights_wdata),
        .weights_rdata     (weights_rdata),
        .pop               (dp_pop),
        .rxf_data          (rxf_data),
        .x                 (dp_x),
        .wt_read           (wt_read),
        .wt_word           (wt_word),
        .wt_subband        (wt_subband),
        .sp_op_transmit    (sp_op_transmit),
        .sp_op_antenna     (sp_op_antenna),
        .sp_op_k           (sp_op_k),
        .sp_op_delay       (sp_op_delay),
        .y_capture         (y_capture),
        .t_sum             (t_sum),
        .t_antenna         (t_antenna),
        .t_probe           (t_probe),
        .copy              (dp_copy),
        .wt_go             (wt_go),
        .bus_wt_go         (bus_wt_go),
        .probe_level       (probe_level),
        .acc0_re           (acc0_re),
        .acc0_im           (acc0_im),
        .acc1_re           (acc1_re),
        .acc1_im           (acc1_im),
        .spatial_a         (spatial_a),
        .spatial_b         (spatial_b),
        .y                 (dp_y),
        .z                 (dp_z),
        .z_tx              (dp_z_tx),
        .txf_data          (txf_data),
        .jac_wt_req        (jac_wt_req),
        .jac_wt_subband    (jac_wt_subband),
        .jac_wt_clear_taps (jac_wt_clear_taps),
        .wt_jac_grant      (wt_jac_grant),
        .jac_wt_valid      (jac_wt_valid),
        .jac_wt_data       (jac_wt_data),
        .clear_request     (clear_request),
        .clear_subband     (clear_subband),
        .mem_req           (mem_req),
        .mem_write         (mem_write),
        .mem_sel           (mem_sel),
        .mem_addr          (mem_addr),
        .mem_wdata         (mem_wdata),
        .mem_ack           (spatial_mem_ack),
        .mem_rdata         (spatial_mem_rdata)
    );

    fbc_canceller #(
        .LANES (LANES)
    ) u_canceller (
        .clk                (core_clk_g),
        .rst_n              (core_rst_region_n[1]),
        .test_enable        (1'b0),
        .init_done          (canceller_init_done),
        .taps0_read_enable  (taps0_read_enable),
        .taps0_read_addr    (taps0_read_addr),
        .taps0_rdata        (taps0_rdata),
        .taps0_write_enable (taps0_write_enable),
        .taps0_write_addr   (taps0_write_addr),
        .taps0_wdata        (taps0_wdata),
        .taps1_read_enable  (taps1_read_enable),
        .taps1_read_addr    (taps1_read_addr),
        .taps1_rdata        (taps1_rdata),
        .taps1_write_enable (taps1_write_enable),
        .taps1_write_addr   (taps1_write_addr),
        .taps1_wdata        (taps1_wdata),
        .taps2_read_enable  (taps2_read_enable),
        .taps2_read_addr    (taps2_read_addr),
        .taps2_rdata        (taps2_rdata),
        .taps2_write_enable (taps2_write_enable),
        .taps2_write_addr   (taps2_write_addr),
        .taps2_wdata        (taps2_wdata),
        .taps3_read_enable  (taps3_read_enable),
        .taps3_read_addr    (taps3_read_addr),
        .taps3_rdata        (taps3_rdata),
        .taps3_write_enable (taps3_write_enable),
        .taps3_write_addr   (taps3_write_addr),
        .taps3_wdata        (taps3_wdata),
        .history_enable     (history_enable),
        .history_write      (history_write),
        .history_addr       (history_addr),
        .history_wdata      (history_wdata),
        .history_rdata      (history_rdata),
        .cn_op_lms          (cn_op_lms),
        .cn_op_j            (cn_op_j),
        .hist_read          (hist_read),
        .hist_d             (hist_d),
        .hist_push          (hist_push),
        .hist_zero          (hist_zero),
        .hist_subband       (hist_subband),
        .tap_read           (tap_read),
        .tap_subband        (tap_subband),
        .tap_d              (tap_d),
        .f_capture          (f_capture),
        .copy               (dp_copy),
        .lms_update         (lms_update),
        .lms_j              (lms_j),
        .lms_d              (lms_d),
        .lms_subband        (lms_subband),
        .lms_write          (lms_write),
        .clear_go           (clear_go),
        .clear_d            (clear_d),
        .bus_hist_go        (bus_hist_go),
        .bus_tapa_go        (bus_tapa_go),
        .bus_tapb_go        (bus_tapb_go),
        .lms_shift          (lms_shift),
        .acc0_re            (acc0_re),
        .acc0_im            (acc0_im),
        .canceller_a        (canceller_a),
        .canceller_b        (canceller_b),
        .y                  (dp_y),
        .z_tx               (dp_z_tx),
        .e                  (dp_e),
        .clear_request      (clear_request),
        .clear_subband      (clear_subband),
        .mem_req            (mem_req),
        .mem_write          (mem_write),
        .mem_sel            (mem_sel),
        .mem_addr           (mem_addr),
        .mem_wdata          (mem_wdata),
        .mem_ack            (canceller_mem_ack),
        .mem_rdata          (canceller_mem_rdata)
    );

    fbc_tracker u_tracker (
        .clk              (core_clk_g),
        .rst_n            (core_rst_region_n[2]),
        .test_enable      (1'b0),
        .init_done        (tracker_init_done),
        .leak0_enable     (leak0_enable),
        .leak0_write      (leak0_write),
        .leak0_addr       (leak0_addr),
        .leak0_wdata      (leak0_wdata),
        .leak0_rdata      (leak0_rdata),
        .leak1_enable     (leak1_enable),
        .leak1_write      (leak1_write),
        .leak1_addr       (leak1_addr),
        .leak1_wdata      (leak1_wdata),
        .leak1_rdata      (leak1_rdata),
        .trk_read         (trk_read),
        .trk_antenna      (trk_antenna),
        .trk_subband      (trk_subband),
        .trk_probe        (trk_probe),
        .leak_go          (leak_go),
        .bus_leak_go      (bus_leak_go),
        .track_shift      (track_shift),
        .x                (dp_x),
        .leak_level       (leak_level),
        .jac_leak_req     (jac_leak_req),
        .jac_leak_subband (jac_leak_subband),
        .leak_jac_grant   (leak_jac_grant),
        .leak_jac_valid   (leak_jac_valid),
        .leak_jac_data    (leak_jac_data),
        .mem_req          (mem_req),
        .mem_write        (mem_write),
        .mem_sel          (mem_sel),
        .mem_addr         (mem_addr),
        .mem_wdata        (mem_wdata),
        .mem_ack          (tracker_mem_ack),
        .mem_rdata        (tracker_mem_rdata)
    );

    fbc_gain u_gain (
        .clk           (core_clk_g),
        .rst_n         (core_rst_region_n[3]),
        .test_enable   (1'b0),
        .gain_event    (gain_event),
        .gain_vector   (gain_vector),
        .gain_sof      (gain_sof),
        .gain_last     (gain_last),
        .gain_close    (gain_close),
        .e             (dp_e),
        .leak_level    (leak_level),
        .relay_gain    (relay_gain),
        .gain_limit    (gain_limit),
        .z             (dp_z),
        .rf_gain       (rf_gain),
        .rf_gain_valid (rf_gain_valid)
    );

    fbc_sram_1p_512x64 u_weights (
        .clk    (core_clk_g),
        .enable (weights_enable),
        .write  (weights_write),
        .addr   (weights_addr),
        .wdata  (weights_wdata),
        .rdata  (weights_rdata)
    );

    fbc_sram_1p_256x64 u_leak0 (
        .clk    (core_clk_g),
        .enable (leak0_enable),
        .write  (leak0_write),
        .addr   (leak0_addr),
        .wdata  (leak0_wdata),
        .rdata  (leak0_rdata)
    );

    fbc_sram_1p_256x64 u_leak1 (
        .clk    (core_clk_g),
        .enable (leak1_enable),
        .write  (leak1_write),
        .addr   (leak1_addr),
        .wdata  (leak1_wdata),
        .rdata  (leak1_rdata)
    );

    fbc_sram_1p_256x64 u_history (
        .clk    (core_clk_g),
        .enable (history_enable),
        .write  (history_write),
        .addr   (history_addr),
        .wdata  (history_wdata),
        .rdata  (history_rdata)
    );

    fbc_sram_2p_256x32 u_taps0 (
        .clk          (core_clk_g),
        .read_enable  (taps0_read_enable),
        .read_addr    (taps0_read_addr),
        .rdata        (taps0_rdata),
        .write_enable (taps0_write_enable),
        .write_addr   (taps0_write_addr),
        .wdata        (taps0_wdata)
    );

    fbc_sram_2p_256x32 u_taps1 (
        .clk          (core_clk_g),
        .read_enable  (taps1_read_enable),
        .read_addr    (taps1_read_addr),
        .rdata        (taps1_rdata),
        .write_enable (taps1_write_enable),
        .write_addr   (taps1_write_addr),
        .wdata        (taps1_wdata)
    );

    fbc_sram_2p_256x32 u_taps2 (
        .clk          (core_clk_g),
        .read_enable  (taps2_read_enable),
        .read_addr    (taps2_read_addr),
        .rdata        (taps2_rdata),
        .write_enable (taps2_write_enable),
        .write_addr   (taps2_write_addr),
        .wdata        (taps2_wdata)
    );

    fbc_sram_2p_256x32 u_taps3 (
        .clk          (core_clk_g),
        .read_enable  (taps3_read_enable),
        .read_addr    (taps3_read_addr),
        .rdata        (taps3_rdata),
        .write_enable (taps3_write_enable),
        .write_addr   (taps3_write_addr),
        .wdata        (taps3_wdata)
    );
