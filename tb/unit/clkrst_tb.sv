// Unit testbench of fbc_clkrst: clock-stop detection, stop handshake, resets and test mode
`timescale 1ns/1ps
module clkrst_tb;

    logic core_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic rx_rst_n = 1'b0;
    logic tx_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic sup_stop_req = 1'b0;
    wire  sup_stop_ack;
    wire  core_clk_g;
    wire  rx_clk_m;
    wire  tx_clk_m;
    wire  cfg_clk_m;
    wire [3:0] core_rst_region_n;
    wire  rx_rst_sync_n;
    wire  tx_rst_sync_n;
    wire  cfg_rst_sync_n;
    wire  park_req;
    logic sched_parked = 1'b0;
    logic rx_parked;
    wire  rx_parked_core;
    logic tx_idle;
    wire  rxf_peer_down;
    wire  txf_peer_down;
    wire  core_stopped;

    localparam logic [2:0] HOLD = 3'd3;
    localparam logic [2:0] ACK = 3'd4;
    localparam logic [2:0] STOPPED = 3'd5;
    localparam logic [2:0] UNPARK = 3'd6;

    bit   rx_stop = 1'b0;
    bit   tx_stop = 1'b0;
    bit   tx_busy = 1'b0;
    int   passed = 0;
    int   failed = 0;
    int   errors = 0;
    int   worst_latency = 0;
    int   gated_edges = 0;
    realtime last_core_edge = 0;
    realtime last_enable_change = 0;
    logic gate_enable_seen = 1'bx;
    real  edge_leads[] = '{0.1, 0.3, 0.5, 1.0, 2.0, 4.3, 8.0};
    bit   split_hold = 1'b0;

    fbc_clkrst dut (.*);

    // crossings for the peer-down reports
    wire         unused_rx_ready;
    wire         unused_rx_valid;
    wire [7:0]   unused_rx_data;
    wire         unused_rx_down;
    wire         unused_tx_ready;
    wire         unused_tx_valid;
    wire [7:0]   unused_tx_data;
    wire         unused_tx_down;

    fbc_cdc_fifo #(.WIDTH(8)) u_rx_fifo (
        .test_enable (1'b0),
        .wr_clk (rx_clk_m), .wr_rst_n (rx_rst_sync_n), .wr_valid (1'b0), .wr_ready (unused_rx_ready),
        .wr_data (8'd0), .wr_peer_down (unused_rx_down),
        .rd_clk (core_clk_g), .rd_rst_n (core_rst_region_n[0]), .rd_valid (unused_rx_valid), .rd_ready (1'b0),
        .rd_data (unused_rx_data), .rd_peer_down (rxf_peer_down)
    );

    fbc_cdc_fifo #(.WIDTH(8)) u_tx_fifo (
        .test_enable (1'b0),
        .wr_clk (core_clk_g), .wr_rst_n (core_rst_region_n[3]), .wr_valid (1'b0), .wr_ready (unused_tx_ready),
        .wr_data (8'd0), .wr_peer_down (txf_peer_down),
        .rd_clk (tx_clk_m), .rd_rst_n (tx_rst_sync_n), .rd_valid (unused_tx_valid), .rd_ready (1'b0),
        .rd_data (unused_tx_data), .rd_peer_down (unused_tx_down)
    );

    // clocks
    always #4.255 core_clk = ~core_clk;
    always #20.0 cfg_clk = ~cfg_clk;

    initial begin
        #($urandom_range(0, 1000) / 100.0);
        forever begin
            #8.138;
            if (!rx_stop) rx_clk = ~rx_clk;
        end
    end

    initial begin
        #($urandom_range(0, 1000) / 100.0);
        forever begin
            #8.138;
            if (!tx_stop) tx_clk = ~tx_clk;
        end
    end

    always @(posedge core_clk_g) gated_edges++;

    // the root gate's enable changes only on a rising edge of core_clk
    always @(posedge core_clk) last_core_edge = $realtime;

    always @(dut.u_root_gate.enable) begin
        if (!test_mode && !$isunknown(gate_enable_seen) && !$isunknown(dut.u_root_gate.enable) && $realtime != last_core_edge) begin
            fail($sformatf("root gate enable changed %0.3f ns after a core_clk edge", $realtime - last_core_edge));
        end
        gate_enable_seen = dut.u_root_gate.enable;
        last_enable_change = $realtime;
    end

    // receive port model: parks a few frames' worth of cycles after the request
    always @(posedge rx_clk_m or negedge rx_rst_sync_n) begin
        if (!rx_rst_sync_n) rx_parked <= 1'b1;
        else rx_parked <= park_req && ($urandom_range(99) < 5 || rx_parked);
    end

    // transmit port model
    always @(posedge tx_clk_m or negedge tx_rst_sync_n) begin
        if (!tx_rst_sync_n) tx_idle <= 1'b1;
        else tx_idle <= !tx_busy;
    end

    // scheduler model: parks once rx is parked or down
    always @(posedge core_clk_g or negedge core_rst_region_n[0]) begin
        if (!core_rst_region_n[0]) sched_parked <= 1'b0;
        else if (!park_req) sched_parked <= 1'b0;
        else if ((rx_parked_core || rxf_peer_down) && $urandom_range(99) < 10) sched_parked <= 1'b1;
    end

    task automatic fail(input string what);
        errors++;
        $display("  error at %0t: %s", $realtime, what);
    endtask

    task automatic finish_case(input string name);
        if (errors == 0) passed++;
        else failed++;
        $display("%s: %s", name, errors == 0 ? "pass" : "FAIL");
        errors = 0;
    endtask

    task automatic cycles(input int n);
        repeat (n) @(posedge core_clk);
    endtask

    // stop a stream clock and count core cycles from its last edge to the hold
    task automatic stop_clock(input bit tx_side);
        realtime last_edge;
        int latency;
        int start;
        if (tx_side) begin
            @(posedge tx_clk);
            last_edge = $realtime;
            tx_stop = 1'b1;
        end else begin
            @(posedge rx_clk);
            last_edge = $realtime;
            rx_stop = 1'b1;
        end
        fork
            begin
                if (tx_side) @(negedge tx_rst_sync_n);
                else @(negedge rx_rst_sync_n);
            end
            cycles(200);
        join_any
        disable fork;
        latency = int'(($realtime - last_edge) / 8.51 + 0.999);
        if (latency > worst_latency) worst_latency = latency;
        if (latency > 64) fail($sformatf("stop seen after %0d core cycles", latency));
        if ((tx_side ? tx_rst_sync_n : rx_rst_sync_n) !== 1'b0) fail("domain not held");
        cycles($urandom_range(10, 300));
        if (tx_side) tx_stop = 1'b0;
        else rx_stop = 1'b0;
        start = 0;
        fork
            begin
                if (tx_side) @(posedge tx_rst_sync_n);
                else @(posedge rx_rst_sync_n);
            end
            cycles(200);
        join_any
        disable fork;
        if ((tx_side ? tx_rst_sync_n : rx_rst_sync_n) !== 1'b1) fail("domain not released after restart");
    endtask

    task automatic wait_ack(input bit level, input int limit);
        int n;
        n = 0;
        while (sup_stop_ack !== level && n < limit) begin
            @(posedge cfg_clk);
            n++;
        end
        if (sup_stop_ack !== level) fail($sformatf("acknowledge not %0d after %0d cfg cycles", level, limit));
    endtask

    // order checks during a stop, outside a core reset
    always @(negedge rx_rst_sync_n) begin
        if (core_rst_n && dut.stop_hold && !sched_parked) fail("rx held before the scheduler parked");
    end

    always @(negedge tx_rst_sync_n) begin
        if (dut.stop_hold && !tx_idle && !txf_peer_down) fail("tx held while not idle");
    end

    always @(posedge sup_stop_ack) begin
        if (!core_stopped) fail("acknowledge before the gate closed");
        if (!rxf_peer_down || !txf_peer_down) fail("acknowledge before both halves saw their peers down");
        if (!park_req) fail("acknowledge without park request");
    end

    // A cfg reset drops the acknowledge at once and ends the stop a few core
    // cycles later, so the order is checked only outside it.
    always @(negedge sup_stop_ack) begin
        if (cfg_rst_sync_n) begin
            if (core_stopped) fail("acknowledge dropped with the gate closed");
            if (park_req) fail("acknowledge dropped before park request");
            if (dut.stop_hold) fail("acknowledge dropped before the holds were released");
        end
    end

    // gate closed only in ACK and STOPPED
    gate_state: assert property (@(posedge core_clk) disable iff (test_mode) dut.gate_closed |-> (dut.state == ACK || dut.state == STOPPED))
        else fail($sformatf("gate closed in state %0d", $sampled(dut.state)));

    task automatic stop_and_restart(input int slow_tx);
        int edges;
        sup_stop_req = 1'b1;
        if (slow_tx > 0) begin
            tx_busy = 1'b1;
            wait (sched_parked);
            repeat (slow_tx) @(posedge tx_clk);
            if (dut.stop_hold) fail("hold asserted while tx still busy");
            tx_busy = 1'b0;
        end
        wait_ack(1'b1, 400);
        edges = gated_edges;
        cycles(50);
        if (gated_edges != edges) fail("core clock runs while stopped");
        sup_stop_req = 1'b0;
        wait_ack(1'b0, 400);
        edges = gated_edges;
        cycles(5);
        if (gated_edges == edges) fail("core clock not restarted");
    endtask

    // +split_hold puts the handshake, just after the core reset in HOLD, into
    // the state that a split resolution of its flops leaves (UNPARK with the
    // gate closed), the bad input on which the gate_state assertion must fail
    initial begin
        split_hold = $test$plusargs("split_hold");
        #37;
        core_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        #13;
        cfg_rst_n = 1'b1;
        cycles(100);

        // no false detection on running clocks
        fork
            begin
                @(negedge rx_rst_sync_n or negedge tx_rst_sync_n);
                fail("running clock declared stopped");
            end
            cycles(3000);
        join_any
        disable fork;
        if (rx_rst_sync_n !== 1'b1 || tx_rst_sync_n !== 1'b1) fail("domains not released after reset");
        finish_case("running clocks not held");

        // detection latency, random phases
        for (int i = 0; i < 12; i++) begin
            stop_clock(i % 2);
            cycles($urandom_range(0, 40));
        end
        $display("  worst detection latency %0d core cycles", worst_latency);
        finish_case("clock stop detection within 64 cycles");

        // supervisor stop and restart
        for (int i = 0; i < 4; i++) begin
            cycles($urandom_range(0, 200));
            stop_and_restart(0);
        end
        finish_case("stop handshake");

        wait (!rxf_peer_down && !txf_peer_down);
        stop_and_restart(300);
        finish_case("stop waits for tx idle");

        // core reset while stopped keeps the gate closed
        begin
            int edges;
            sup_stop_req = 1'b1;
            wait_ack(1'b1, 400);
            edges = gated_edges;
            #3 core_rst_n = 1'b0;
            #40 core_rst_n = 1'b1;
            cycles(100);
            if (gated_edges != edges) fail("core reset reopened the gate");
            if (sup_stop_ack !== 1'b1) fail("core reset dropped the acknowledge");
            sup_stop_req = 1'b0;
            wait_ack(1'b0, 400);
            cycles(100);
        end
        finish_case("core reset during stop");

        // cfg reset while stopped reopens the gate
        begin
            int edges;
            sup_stop_req = 1'b1;
            wait_ack(1'b1, 400);
            edges = gated_edges;
            #7 cfg_rst_n = 1'b0;
            sup_stop_req = 1'b0;
            #100 cfg_rst_n = 1'b1;
            cycles(20);
            if (gated_edges == edges) fail("cfg reset left the gate closed");
            if (sup_stop_ack !== 1'b0) fail("acknowledge high after cfg reset");
            cycles(200);
        end
        finish_case("cfg reset during stop");

        // cfg reset at several phases before a core_clk edge, request held
        foreach (edge_leads[i]) begin
            realtime fall;
            sup_stop_req = 1'b1;
            wait_ack(1'b1, 400);
            cycles(5);
            @(posedge core_clk);
            #(8.51 - edge_leads[i]);
            cfg_rst_n = 1'b0;
            fall = $realtime;
            @(posedge core_clk);
            if (last_enable_change >= fall) fail($sformatf("gate enable changed %0.3f ns after cfg_rst_n fell %0.1f ns before a core_clk edge", last_enable_change - fall, edge_leads[i]));
            cycles(2);
            #0.01;
            if (dut.u_root_gate.enable !== 1'b1) fail($sformatf("gate still closed three core cycles after cfg_rst_n fell %0.1f ns before an edge", edge_leads[i]));
            if (dut.stop_ack !== 1'b0 || sup_stop_ack !== 1'b0) fail("acknowledge still high three core cycles after cfg_rst_n fell");
            cycles(20);
            sup_stop_req = 1'b0;
            cfg_rst_n = 1'b1;
            cycles(200);
        end
        finish_case("cfg reset between core_clk edges");

        // core reset just before the first edge in HOLD
        foreach (edge_leads[i]) begin
            sup_stop_req = 1'b1;
            fork
                wait (dut.state == HOLD);
                cycles(2000);
            join_any
            disable fork;
            #(8.51 - edge_leads[i]);
            if (dut.state !== HOLD || (rxf_peer_down && txf_peer_down)) fail("not in HOLD with a peer up before the core reset");
            core_rst_n = 1'b0;
            @(posedge core_clk);
            #0.01;
            if (dut.state !== HOLD) fail($sformatf("state left HOLD on the edge %0.1f ns after core_rst_n fell", edge_leads[i]));
            if (dut.gate_closed !== 1'b0) fail($sformatf("gate closed on the edge %0.1f ns after core_rst_n fell", edge_leads[i]));
            if (split_hold) begin
                dut.state = UNPARK;
                force dut.gate_closed = 1'b1;
                @(posedge core_clk);
                release dut.gate_closed;
            end
            wait_ack(1'b1, 400);
            #40 core_rst_n = 1'b1;
            cycles(20);
            sup_stop_req = 1'b0;
            wait_ack(1'b0, 400);
            cycles(200);
        end
        finish_case("core reset in HOLD");

        // stop request with the rx clock stopped
        begin
            rx_stop = 1'b1;
            cycles(100);
            stop_and_restart(0);
            rx_stop = 1'b0;
            cycles(200);
        end
        finish_case("stop with rx clock stopped");

        // regional release
        begin
            realtime pin_release;
            @(posedge core_clk);
            #2.1 core_rst_n = 1'b0;
            #0.01;
            if (core_rst_region_n !== 4'b0000) fail("regions not reset at once");
            #30 core_rst_n = 1'b1;
            pin_release = $realtime;
            @(posedge core_rst_region_n[0]);
            #0.01;
            if (core_rst_region_n !== 4'b1111) fail("regions released apart");
            if ($realtime - pin_release > 4 * 8.51) fail("regions released late");
            cycles(200);
        end
        finish_case("regional reset release");

        // test mode
        begin
            int edges;
            test_mode = 1'b1;
            #1;
            if (rx_clk_m !== core_clk || tx_clk_m !== core_clk || cfg_clk_m !== core_clk) fail("test clock mux");
            core_rst_n = 1'b0;
            #1;
            if (core_rst_region_n !== 4'b0000) fail("regions do not follow the pin in test mode");
            core_rst_n = 1'b1;
            #1;
            if (core_rst_region_n !== 4'b1111 || rx_rst_sync_n !== 1'b1) fail("resets not released by the pin in test mode");
            force dut.u_root_gate.enable = 1'b0;
            scan_en = 1'b1;
            edges = gated_edges;
            cycles(10);
            if (gated_edges == edges) fail("gate not forced on in shift");
            release dut.u_root_gate.enable;
            scan_en = 1'b0;
            test_mode = 1'b0;
        end
        finish_case("test mode");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
