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
    // ---- datapath units and their memories (end) ----

endmodule
