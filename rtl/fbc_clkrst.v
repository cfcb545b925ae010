// Clocks, resets and the supervisor stop of the block.
// The always-on part runs on core_clk ahead of the root gate. It releases the
// core reset region by region, watches the rx and tx clocks, holds a stopped
// domain in reset, and runs the four-phase stop handshake, which parks the
// stream at a frame boundary, drains tx, holds rx and tx and closes the gate.
module fbc_clkrst (
    input  wire       core_clk,
    input  wire       rx_clk,
    input  wire       tx_clk,
    input  wire       cfg_clk,
    input  wire       core_rst_n,
    input  wire       rx_rst_n,
    input  wire       tx_rst_n,
    input  wire       cfg_rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       sup_stop_req,
    output wire       sup_stop_ack,
    output wire       core_clk_g,
    output wire       rx_clk_m,
    output wire       tx_clk_m,
    output wire       cfg_clk_m,
    output wire [3:0] core_rst_region_n,
    output wire       rx_rst_sync_n,
    output wire       tx_rst_sync_n,
    output wire       cfg_rst_sync_n,
    output reg        park_req,
    input  wire       sched_parked,
    input  wire       rx_parked,
    output wire       rx_parked_core,
    input  wire       tx_idle,
    input  wire       rxf_peer_down,
    input  wire       txf_peer_down,
    output wire       core_stopped
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] PARK     = 3'd1;
    localparam [2:0] DRAIN    = 3'd2;
    localparam [2:0] HOLD     = 3'd3;
    localparam [2:0] ACK      = 3'd4;
    localparam [2:0] STOPPED  = 3'd5;
    localparam [2:0] UNPARK   = 3'd6;
    localparam [2:0] UNHOLD   = 3'd7;

    wire       core_sync_n;
    wire       stop_rst_n;
    wire       stop_request;
    wire       tx_idle_core;
    wire       rx_running;
    wire       tx_running;
    wire       rx_reset_in_n;
    wire       tx_reset_in_n;
    wire       gate_test;
    reg  [3:0] region;
    reg        rx_release;
    reg        tx_release;
    reg  [2:0] state;
    reg  [4:0] wait_count;
    reg        stop_hold;
    reg        gate_closed;
    reg        stop_ack;

    // test clock muxes
    fbc_clock_mux u_rx_clock_mux (
        .func_clk (rx_clk),
        .test_clk (core_clk),
        .select   (test_mode),
        .clk_out  (rx_clk_m)
    );

    fbc_clock_mux u_tx_clock_mux (
        .func_clk (tx_clk),
        .test_clk (core_clk),
        .select   (test_mode),
        .clk_out  (tx_clk_m)
    );

    fbc_clock_mux u_cfg_clock_mux (
        .func_clk (cfg_clk),
        .test_clk (core_clk),
        .select   (test_mode),
        .clk_out  (cfg_clk_m)
    );

    // core root gate
    assign gate_test = test_mode | scan_en;

    fbc_clock_gate u_root_gate (
        .clk         (core_clk),
        .enable      (~gate_closed),
        .test_enable (gate_test),
        .gated_clk   (core_clk_g)
    );

    assign core_stopped = gate_closed;

    // core reset and regional release
    fbc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_sync_n)
    );

    always @(posedge core_clk or negedge core_sync_n) begin
        if (!core_sync_n) begin
            region <= 4'b0000;
        end else begin
            region <= 4'b1111;
        end
    end

    // Each release stage is a scan flop, so in test mode the regions take
    // the pin instead and a shifted 0 never clears them.
    assign core_rst_region_n = test_mode ? {4{core_rst_n}} : region;

    // clock activity monitors
    fbc_clock_monitor u_rx_monitor (
        .domain_clk   (rx_clk_m),
        .domain_rst_n (rx_rst_n),
        .test_mode    (test_mode),
        .core_clk     (core_clk),
        .core_rst_n   (core_sync_n),
        .running      (rx_running)
    );

    fbc_clock_monitor u_tx_monitor (
        .domain_clk   (tx_clk_m),
        .domain_rst_n (tx_rst_n),
        .test_mode    (test_mode),
        .core_clk     (core_clk),
        .core_rst_n   (core_sync_n),
        .running      (tx_running)
    );

    // domain holds
    always @(posedge core_clk or negedge core_sync_n) begin
        if (!core_sync_n) begin
            rx_release <= 1'b0;
            tx_release <= 1'b0;
        end else begin
            rx_release <= rx_running & ~stop_hold;
            tx_release <= tx_running & ~stop_hold;
        end
    end

    // domain resets
    assign rx_reset_in_n = rx_rst_n & (rx_release | test_mode);
    assign tx_reset_in_n = tx_rst_n & (tx_release | test_mode);

    fbc_reset_sync u_rx_reset (
        .clk       (rx_clk_m),
        .rst_in_n  (rx_reset_in_n),
        .test_mode (test_mode),
        .rst_out_n (rx_rst_sync_n)
    );

    fbc_reset_sync u_tx_reset (
        .clk       (tx_clk_m),
        .rst_in_n  (tx_reset_in_n),
        .test_mode (test_mode),
        .rst_out_n (tx_rst_sync_n)
    );

    fbc_reset_sync u_cfg_reset (
        .clk       (cfg_clk_m),
        .rst_in_n  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (cfg_rst_sync_n)
    );

    // stop handshake reset and inputs
    fbc_reset_sync u_stop_reset (
        .clk       (core_clk),
        .rst_in_n  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (stop_rst_n)
    );

    fbc_sync #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (stop_rst_n),
        .d     (sup_stop_req),
        .q     (stop_request)
    );

    fbc_sync #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_tx_idle_sync (
        .clk   (core_clk),
        .rst_n (stop_rst_n),
        .d     (tx_idle),
        .q     (tx_idle_core)
    );

    fbc_sync #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_rx_parked_sync (
        .clk   (core_clk),
        .rst_n (core_sync_n),
        .d     (rx_parked),
        .q     (rx_parked_core)
    );

    // Stop sequence. The drain wait of 32 cycles lets the last vector written
    // by the scheduler reach the tx port before its idle flag is believed.
    always @(posedge core_clk or negedge stop_rst_n) begin
        if (!stop_rst_n) begin
            state <= IDLE;
            wait_count <= 5'd0;
            park_req <= 1'b0;
            stop_hold <= 1'b0;
            gate_closed <= 1'b0;
            stop_ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (stop_request) begin
                        park_req <= 1'b1;
                        state <= PARK;
                    end
                end
                PARK: begin
                    wait_count <= 5'd0;
                    if (!stop_request) begin
                        state <= UNPARK;
                    end else if (sched_parked) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (wait_count != 5'd31) begin
                        wait_count <= wait_count + 5'd1;
                    end
                    if (!stop_request) begin
                        state <= UNPARK;
                    end else if (wait_count == 5'd31 && (tx_idle_core || txf_peer_down)) begin
                        stop_hold <= 1'b1;
                        state <= HOLD;
                    end
                end
                HOLD: begin
                    if (!stop_request) begin
                        state <= UNPARK;
                    end else if (rxf_peer_down && txf_peer_down) begin
                        gate_closed <= 1'b1;
                        state <= ACK;
                    end
                end
                ACK: begin
                    stop_ack <= 1'b1;
                    state <= STOPPED;
                end
                STOPPED: begin
                    if (!stop_request) begin
                        gate_closed <= 1'b0;
                        state <= UNPARK;
                    end
                end
                UNPARK: begin
                    park_req <= 1'b0;
                    state <= UNHOLD;
                end
                default: begin
                    stop_hold <= 1'b0;
                    stop_ack <= 1'b0;
                    state <= IDLE;
                end
            endcase
        end
    end

    // acknowledge back to the supervisor
    fbc_sync #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_ack_sync (
        .clk   (cfg_clk_m),
        .rst_n (cfg_rst_sync_n),
        .d     (stop_ack),
        .q     (sup_stop_ack)
    );

endmodule
