// jijiga_fbc: four-antenna feedback canceller of an on-frequency repeater.
// Vectors enter on rx_clk, are combined, cancelled and spread on the gated
// core clock, and leave on tx_clk. The packet port on cfg_clk reaches the
// registers and memories, and the supervisor can stop the core clock.
module jijiga_fbc #(
    parameter integer LANES = 2
) (
    input  wire         core_clk,
    input  wire         rx_clk,
    input  wire         tx_clk,
    input  wire         cfg_clk,
    input  wire         core_rst_n,
    input  wire         rx_rst_n,
    input  wire         tx_rst_n,
    input  wire         cfg_rst_n,

    input  wire         rxs_valid,
    output wire         rxs_ready,
    input  wire         rxs_sof,
    input  wire [5:0]   rxs_subband,
    input  wire [111:0] rxs_data,

    output wire         txs_valid,
    input  wire         txs_ready,
    output wire         txs_sof,
    output wire [5:0]   txs_subband,
    output wire [127:0] txs_data,

    input  wire         pkt_in_valid,
    output wire         pkt_in_ready,
    input  wire [7:0]   pkt_in_data,
    output wire         pkt_out_valid,
    input  wire         pkt_out_ready,
    output wire [7:0]   pkt_out_data,

    input  wire         sup_stop_req,
    output wire         sup_stop_ack,

    output wire [7:0]   rf_gain,
    output wire         rf_gain_valid,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // scan chains are stitched in layout
    assign scan_out = 8'd0;

    // clocks and resets
    wire       core_clk_g;
    wire       rx_clk_m;
    wire       tx_clk_m;
    wire       cfg_clk_m;
    wire [3:0] core_rst_region_n;
    wire       rx_rst_sync_n;
    wire       tx_rst_sync_n;
    wire       cfg_rst_sync_n;
    wire       park_req;
    wire       sched_parked;
    wire       rx_parked;
    wire       rx_parked_core;
    wire       tx_idle;
    wire       core_stopped;

    // crossings
    wire         rxp_valid;
    wire         rxp_ready;
    wire         rxp_sof;
    wire [5:0]   rxp_subband;
    wire [111:0] rxp_data;
    wire         rx_wr_peer_down;

    wire         rxf_valid;
    wire         rxf_ready;
    wire         rxf_sof;
    wire [5:0]   rxf_subband;
    wire [111:0] rxf_data;
    wire         rxf_peer_down;

    wire         txf_valid;
    wire         txf_ready;
    wire         txf_sof;
    wire [5:0]   txf_subband;
    wire [127:0] txf_data;
    wire         txf_peer_down;

    wire         txp_valid;
    wire         txp_ready;
    wire         txp_sof;
    wire [5:0]   txp_subband;
    wire [127:0] txp_data;
    wire         tx_rd_peer_down;

    // packet port and registers
    wire        pkt_req_valid;
    wire        pkt_req_ready;
    wire        pkt_req_write;
    wire [15:0] pkt_req_addr;
    wire [31:0] pkt_req_wdata;
    wire        pkt_resp_valid;
    wire [7:0]  pkt_resp_status;
    wire [31:0] pkt_resp_rdata;

    wire        reg_req;
    wire        reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [7:0]  reg_status;
    wire [31:0] reg_rdata;

    wire        refresh_enable;
    wire        refresh_once;
    wire        lms_enable;
    wire        tracker_enable;
    wire [7:0]  probe_level;
    wire [3:0]  probe_delay;
    wire [3:0]  track_shift;
    wire [3:0]  lms_shift;
    wire [7:0]  relay_gain;
    wire [7:0]  gain_limit;

    wire        refresh_busy;
    wire [15:0] tx_drops;
    wire [15:0] passes;
    wire [15:0] pass_cycles;
    wire        jac_wb;
    wire [5:0]  jac_wb_subband;

    wire        mem_req;
    wire        mem_write;
    wire [3:0]  mem_sel;
    wire [10:0] mem_addr;
    wire [63:0] mem_wdata;
    wire        jac_mem_ack;
    wire [63:0] jac_mem_rdata;
    wire        dp_mem_ack;
    wire [63:0] dp_mem_rdata;
    wire        mem_ack;
    wire [63:0] mem_rdata;

    wire        jac_init_done;
    wire        dp_init_done;
    wire        init_all_done;

    // refresh engine to datapath
    wire         jac_leak_req;
    wire [5:0]   jac_leak_subband;
    wire         leak_jac_grant;
    wire         leak_jac_valid;
    wire [127:0] leak_jac_data;
    wire         jac_wt_req;
    wire [5:0]   jac_wt_subband;
    wire         jac_wt_clear_taps;
    wire         wt_jac_grant;
    wire         jac_wt_valid;
    wire [63:0]  jac_wt_data;

    // eigenvector memories
    wire         eig_rx_enable;
    wire         eig_rx_write;
    wire [8:0]   eig_rx_addr;
    wire [63:0]  eig_rx_wdata;
    wire [63:0]  eig_rx_rdata;
    wire         eig_tx_enable;
    wire         eig_tx_write;
    wire [8:0]   eig_tx_addr;
    wire [63:0]  eig_tx_wdata;
    wire [63:0]  eig_tx_rdata;

    assign init_all_done = jac_init_done & dp_init_done;
    assign mem_ack = jac_mem_ack | dp_mem_ack;
    assign mem_rdata = jac_mem_rdata | dp_mem_rdata;

    fbc_clkrst u_clkrst (
        .core_clk          (core_clk),
        .rx_clk            (rx_clk),
        .tx_clk            (tx_clk),
        .cfg_clk           (cfg_clk),
        .core_rst_n        (core_rst_n),
        .rx_rst_n          (rx_rst_n),
        .tx_rst_n          (tx_rst_n),
        .cfg_rst_n         (cfg_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .sup_stop_req      (sup_stop_req),
        .sup_stop_ack      (sup_stop_ack),
        .core_clk_g        (core_clk_g),
        .rx_clk_m          (rx_clk_m),
        .tx_clk_m          (tx_clk_m),
        .cfg_clk_m         (cfg_clk_m),
        .core_rst_region_n (core_rst_region_n),
        .rx_rst_sync_n     (rx_rst_sync_n),
        .tx_rst_sync_n     (tx_rst_sync_n),
        .cfg_rst_sync_n    (cfg_rst_sync_n),
        .park_req          (park_req),
        .sched_parked      (sched_parked),
        .rx_parked         (rx_parked),
        .rx_parked_core    (rx_parked_core),
        .tx_idle           (tx_idle),
        .rxf_peer_down     (rxf_peer_down),
        .txf_peer_down     (txf_peer_down),
        .core_stopped      (core_stopped)
    );

    // receive side
    fbc_rx_port u_rx_port (
        .clk          (rx_clk_m),
        .rst_n        (rx_rst_sync_n),
        .test_enable  (test_mode),
        .rxs_valid    (rxs_valid),
        .rxs_ready    (rxs_ready),
        .rxs_sof      (rxs_sof),
        .rxs_subband  (rxs_subband),
        .rxs_data     (rxs_data),
        .fifo_valid   (rxp_valid),
        .fifo_ready   (rxp_ready),
        .fifo_sof     (rxp_sof),
        .fifo_subband (rxp_subband),
        .fifo_data    (rxp_data),
        .park_req     (park_req),
        .parked       (rx_parked)
    );

    fbc_cdc_fifo #(
        .WIDTH (119)
    ) u_rx_fifo (
        .test_enable  (test_mode),
        .wr_clk       (rx_clk_m),
        .wr_rst_n     (rx_rst_sync_n),
        .wr_valid     (rxp_valid),
        .wr_ready     (rxp_ready),
        .wr_data      ({rxp_sof, rxp_subband, rxp_data}),
        .wr_peer_down (rx_wr_peer_down),
        .rd_clk       (core_clk_g),
        .rd_rst_n     (core_rst_region_n[0]),
        .rd_valid     (rxf_valid),
        .rd_ready     (rxf_ready),
        .rd_data      ({rxf_sof, rxf_subband, rxf_data}),
        .rd_peer_down (rxf_peer_down)
    );

    // transmit side
    fbc_cdc_fifo #(
        .WIDTH (135)
    ) u_tx_fifo (
        .test_enable  (test_mode),
        .wr_clk       (core_clk_g),
        .wr_rst_n     (core_rst_region_n[3]),
        .wr_valid     (txf_valid),
        .wr_ready     (txf_ready),
        .wr_data      ({txf_sof, txf_subband, txf_data}),
        .wr_peer_down (txf_peer_down),
        .rd_clk       (tx_clk_m),
        .rd_rst_n     (tx_rst_sync_n),
        .rd_valid     (txp_valid),
        .rd_ready     (txp_ready),
        .rd_data      ({txp_sof, txp_subband, txp_data}),
        .rd_peer_down (tx_rd_peer_down)
    );

    fbc_tx_port u_tx_port (
        .clk          (tx_clk_m),
        .rst_n        (tx_rst_sync_n),
        .test_enable  (test_mode),
        .fifo_valid   (txp_valid),
        .fifo_ready   (txp_ready),
        .fifo_sof     (txp_sof),
        .fifo_subband (txp_subband),
        .fifo_data    (txp_data),
        .txs_valid    (txs_valid),
        .txs_ready    (txs_ready),
        .txs_sof      (txs_sof),
        .txs_subband  (txs_subband),
        .txs_data     (txs_data),
        .idle         (tx_idle)
    );

    // packet port, crossing and registers
    fbc_pkt_port u_pkt_port (
        .clk           (cfg_clk_m),
        .rst_n         (cfg_rst_sync_n),
        .test_enable   (test_mode),
        .pkt_in_valid  (pkt_in_valid),
        .pkt_in_ready  (pkt_in_ready),
        .pkt_in_data   (pkt_in_data),
        .pkt_out_valid (pkt_out_valid),
        .pkt_out_ready (pkt_out_ready),
        .pkt_out_data  (pkt_out_data),
        .req_valid     (pkt_req_valid),
        .req_ready     (pkt_req_ready),
        .req_write     (pkt_req_write),
        .req_addr      (pkt_req_addr),
        .req_wdata     (pkt_req_wdata),
        .resp_valid    (pkt_resp_valid),
        .resp_status   (pkt_resp_status),
        .resp_rdata    (pkt_resp_rdata)
    );

    fbc_cfg_cdc u_cfg_cdc (
        .cfg_clk     (cfg_clk_m),
        .cfg_rst_n   (cfg_rst_sync_n),
        .test_enable (test_mode),
        .req_valid   (pkt_req_valid),
        .req_ready   (pkt_req_ready),
        .req_write   (pkt_req_write),
        .req_addr    (pkt_req_addr),
        .req_wdata   (pkt_req_wdata),
        .resp_valid  (pkt_resp_valid),
        .resp_status (pkt_resp_status),
        .resp_rdata  (pkt_resp_rdata),
        .core_clk    (core_clk_g),
        .core_rst_n  (core_rst_region_n[3]),
        .core_ready  (init_all_done),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_status  (reg_status),
        .reg_rdata   (reg_rdata)
    );

    fbc_regs u_regs (
        .clk            (core_clk_g),
        .rst_n          (core_rst_region_n[0]),
        .test_enable    (test_mode),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_status     (reg_status),
        .reg_rdata      (reg_rdata),
        .refresh_enable (refresh_enable),
        .refresh_once   (refresh_once),
        .lms_enable     (lms_enable),
        .tracker_enable (tracker_enable),
        .probe_level    (probe_level),
        .probe_delay    (probe_delay),
        .track_shift    (track_shift),
        .lms_shift      (lms_shift),
        .relay_gain     (relay_gain),
        .gain_limit     (gain_limit),
        .init_done      (init_all_done),
        .refresh_busy   (refresh_busy),
        .parked         (sched_parked),
        .rx_down        (rxf_peer_down),
        .tx_down        (txf_peer_down),
        .tx_drops       (tx_drops),
        .passes         (passes),
        .pass_cycles    (pass_cycles),
        .jac_wb         (jac_wb),
        .jac_wb_subband (jac_wb_subband),
        .mem_req        (mem_req),
        .mem_write      (mem_write),
        .mem_sel        (mem_sel),
        .mem_addr       (mem_addr),
        .mem_wdata      (mem_wdata),
        .mem_ack        (mem_ack),
        .mem_rdata      (mem_rdata)
    );

    // refresh engine and its eigenvector memories
    fbc_jacobi u_jacobi (
        .clk               (core_clk_g),
        .rst_n             (core_rst_region_n[2]),
        .test_enable       (test_mode),
        .eig_rx_enable     (eig_rx_enable),
        .eig_rx_write      (eig_rx_write),
        .eig_rx_addr       (eig_rx_addr),
        .eig_rx_wdata      (eig_rx_wdata),
        .eig_rx_rdata      (eig_rx_rdata),
        .eig_tx_enable     (eig_tx_enable),
        .eig_tx_write      (eig_tx_write),
        .eig_tx_addr       (eig_tx_addr),
        .eig_tx_wdata      (eig_tx_wdata),
        .eig_tx_rdata      (eig_tx_rdata),
        .jac_leak_req      (jac_leak_req),
        .jac_leak_subband  (jac_leak_subband),
        .leak_jac_grant    (leak_jac_grant),
        .leak_jac_valid    (leak_jac_valid),
        .leak_jac_data     (leak_jac_data),
        .jac_wt_req        (jac_wt_req),
        .jac_wt_subband    (jac_wt_subband),
        .jac_wt_clear_taps (jac_wt_clear_taps),
        .wt_jac_grant      (wt_jac_grant),
        .jac_wt_valid      (jac_wt_valid),
        .jac_wt_data       (jac_wt_data),
        .refresh_enable    (refresh_enable),
        .refresh_once      (refresh_once),
        .refresh_busy      (refresh_busy),
        .passes            (passes),
        .pass_cycles       (pass_cycles),
        .jac_wb            (jac_wb),
        .jac_wb_subband    (jac_wb_subband),
        .mem_req           (mem_req),
        .mem_write         (mem_write),
        .mem_sel           (mem_sel),
        .mem_addr          (mem_addr),
        .mem_wdata         (mem_wdata),
        .mem_ack           (jac_mem_ack),
        .mem_rdata         (jac_mem_rdata),
        .init_done         (jac_init_done)
    );

    fbc_sram_1p_512x64 u_eig_rx (
        .clk    (core_clk_g),
        .enable (eig_rx_enable),
        .write  (eig_rx_write),
        .addr   (eig_rx_addr),
        .wdata  (eig_rx_wdata),
        .rdata  (eig_rx_rdata)
    );

    fbc_sram_1p_512x64 u_eig_tx (
        .clk    (core_clk_g),
        .enable (eig_tx_enable),
        .write  (eig_tx_write),
        .addr   (eig_tx_addr),
        .wdata  (eig_tx_wdata),
        .rdata  (eig_tx_rdata)
    );

    // ---- datapath units and their memories (begin) ----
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
        .test_enable     (test_mode),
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
        .test_enable   (test_mode),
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
        .test_enable       (test_mode),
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
        .test_enable        (test_mode),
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
        .test_enable      (test_mode),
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
        .test_enable   (test_mode),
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
    // ---- datapath units and their memories (end) ----

endmodule
