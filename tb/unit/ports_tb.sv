// Unit testbench of fbc_rx_port and fbc_tx_port
`timescale 1ns/1ps
module ports_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #8.138 clk = ~clk;

    // receive port
    logic         rxs_valid = 1'b0;
    wire          rxs_ready;
    logic         rxs_sof = 1'b0;
    logic [5:0]   rxs_subband = 6'd0;
    logic [111:0] rxs_data = '0;
    wire          fifo_valid;
    logic         fifo_ready = 1'b0;
    wire          fifo_sof;
    wire  [5:0]   fifo_subband;
    wire  [111:0] fifo_data;
    logic         park_req = 1'b0;
    wire          parked;

    fbc_rx_port u_rx (
        .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
        .rxs_valid (rxs_valid), .rxs_ready (rxs_ready), .rxs_sof (rxs_sof),
        .rxs_subband (rxs_subband), .rxs_data (rxs_data),
        .fifo_valid (fifo_valid), .fifo_ready (fifo_ready), .fifo_sof (fifo_sof),
        .fifo_subband (fifo_subband), .fifo_data (fifo_data),
        .park_req (park_req), .parked (parked)
    );

    // transmit port
    logic         tx_fifo_valid = 1'b0;
    wire          tx_fifo_ready;
    logic         tx_fifo_sof = 1'b0;
    logic [5:0]   tx_fifo_subband = 6'd0;
    logic [127:0] tx_fifo_data = '0;
    wire          txs_valid;
    logic         txs_ready = 1'b0;
    wire          txs_sof;
    wire  [5:0]   txs_subband;
    wire  [127:0] txs_data;
    wire          idle;

    fbc_tx_port u_tx (
        .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
        .fifo_valid (tx_fifo_valid), .fifo_ready (tx_fifo_ready), .fifo_sof (tx_fifo_sof),
        .fifo_subband (tx_fifo_subband), .fifo_data (tx_fifo_data),
        .txs_valid (txs_valid), .txs_ready (txs_ready), .txs_sof (txs_sof),
        .txs_subband (txs_subband), .txs_data (txs_data), .idle (idle)
    );

    int passed = 0;
    int failed = 0;
    int errors = 0;
    int source_error = 0;
    int source_gap = 10;
    int sink_load = 80;
    bit source_on = 1'b0;

    task automatic fail(input string what);
        errors++;
        if (errors < 6) $display("  error at %0t: %s", $realtime, what);
    endtask

    task automatic finish_case(input string name);
        if (errors == 0) passed++;
        else failed++;
        $display("%s: %s", name, errors == 0 ? "pass" : "FAIL");
        errors = 0;
    endtask

    // receive source: frames of 64 subbands, with optional skipped subbands
    int unsigned tag = 0;
    logic [5:0] next_subband = 6'd0;
    always @(posedge clk) begin
        if (rxs_valid && rxs_ready) begin
            next_subband <= rxs_subband + 6'd1;
            rxs_valid <= 1'b0;
        end else if (!rxs_valid && source_on && $urandom_range(99) >= source_gap) begin
            logic [5:0] subband;
            subband = (!rxs_valid && rxs_ready) ? next_subband : next_subband;
            if ($urandom_range(999) < source_error) subband = subband + 6'd1 + 6'($urandom_range(3));
            tag++;
            rxs_valid <= 1'b1;
            rxs_sof <= (subband == 6'd0);
            rxs_subband <= subband;
            rxs_data <= {tag, 80'd0};
        end
    end

    // reference: what the port must pass on, computed from the accepted vectors
    typedef struct packed { logic sof; logic [5:0] subband; logic [31:0] tag; } vector_t;
    vector_t expected [$];
    bit      ref_in_frame = 1'b0;
    logic [5:0] ref_next = 6'd0;
    bit      ref_open = 1'b0;
    int      accepted_since_park = 0;
    bit      park_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_in_frame = 1'b0;
            ref_open = 1'b0;
            expected.delete();
        end else begin
            if (rxs_valid && rxs_ready) begin
                bit keep;
                if (parked) fail("vector accepted while parked");
                keep = (rxs_sof && rxs_subband == 0) || (ref_in_frame && !rxs_sof && rxs_subband == ref_next && ref_next != 0);
                if (keep) begin
                    expected.push_back({rxs_sof, rxs_subband, rxs_data[111:80]});
                    ref_in_frame = 1'b1;
                    ref_next = rxs_subband + 6'd1;
                    ref_open = (rxs_subband != 63);
                end else begin
                    ref_in_frame = 1'b0;
                    ref_open = 1'b0;
                end
            end
            if (fifo_valid && fifo_ready) begin
                vector_t got;
                got = {fifo_sof, fifo_subband, fifo_data[111:80]};
                if (expected.size() == 0) fail("unexpected vector written");
                else if (got != expected[0]) fail($sformatf("wrote %h, expected %h", got, expected[0]));
                if (expected.size() != 0) void'(expected.pop_front());
            end
        end
        fifo_ready <= ($urandom_range(99) < sink_load);
    end

    always @(posedge clk) begin
        if (!rst_n && rxs_ready) fail("rxs_ready high in reset");
        if (!rst_n && txs_valid) fail("tx port active in reset");
    end

    // transmit source and sink
    int unsigned tx_tag = 0;
    logic [5:0] tx_next = 6'd0;
    vector_t tx_expected [$];
    bit tx_started = 1'b0;
    bit tx_source_on = 1'b0;

    always @(posedge clk) begin
        if (tx_fifo_valid && tx_fifo_ready && rst_n) begin
            if (tx_started || tx_fifo_sof) begin
                tx_started = 1'b1;
                tx_expected.push_back({tx_fifo_sof, tx_fifo_subband, tx_fifo_data[127:96]});
            end
            tx_fifo_valid <= 1'b0;
            tx_next <= tx_fifo_subband + 6'd1;
        end else if (!tx_fifo_valid && tx_source_on && $urandom_range(99) < 50) begin
            tx_tag++;
            tx_fifo_valid <= 1'b1;
            tx_fifo_sof <= (tx_next == 0);
            tx_fifo_subband <= tx_next;
            tx_fifo_data <= {tx_tag, 96'd0};
        end
        if (txs_valid && txs_ready) begin
            vector_t got;
            got = {txs_sof, txs_subband, txs_data[127:96]};
            if (tx_expected.size() == 0) fail("unexpected vector sent");
            else if (got != tx_expected[0]) fail($sformatf("sent %h, expected %h", got, tx_expected[0]));
            if (tx_expected.size() != 0) void'(tx_expected.pop_front());
        end
        txs_ready <= ($urandom_range(99) < sink_load);
    end

    // output must hold until taken
    logic held_valid = 1'b0;
    vector_t held_vector;
    always @(posedge clk) begin
        if (held_valid && rst_n && (!txs_valid || {txs_sof, txs_subband, txs_data[127:96]} != held_vector))
            fail("transmit output changed before it was taken");
        held_valid <= txs_valid && !txs_ready;
        held_vector <= {txs_sof, txs_subband, txs_data[127:96]};
    end

    task automatic reset_pulse();
        @(negedge clk);
        #($urandom_range(1, 700) / 100.0);
        rst_n = 1'b0;
        tx_started = 1'b0;
        tx_expected.delete();
        #($urandom_range(1, 50));
        rst_n = 1'b1;
    endtask

    task automatic drain();
        source_on = 1'b0;
        tx_source_on = 1'b0;
        sink_load = 100;
        repeat (100) @(posedge clk);
        if (expected.size() != 0) fail($sformatf("%0d vectors not written", expected.size()));
        if (tx_expected.size() != 0) fail($sformatf("%0d vectors not sent", tx_expected.size()));
        if (!idle) fail("tx port not idle after drain");
    endtask

    // park and check that it stops at a frame boundary
    task automatic park_check(input int limit);
        int n;
        park_req = 1'b1;
        n = 0;
        while (!parked && n < limit) begin
            @(posedge clk);
            n++;
        end
        if (!parked) fail($sformatf("did not park: open %0d held %0d ready %0d valid %0d sub %0d", u_rx.frame_open, u_rx.held, rxs_ready, rxs_valid, rxs_subband));
        repeat (3) @(posedge clk);
        if (ref_open) fail("parked inside a frame");
        repeat (200) @(posedge clk);
        park_req = 1'b0;
        repeat (5) @(posedge clk);
    endtask

    initial begin
        #40;
        rst_n = 1'b1;

        // steady traffic with back-pressure
        source_on = 1'b1;
        tx_source_on = 1'b1;
        sink_load = 60;
        repeat (5000) @(posedge clk);
        drain();
        finish_case("streams with back-pressure");

        // order errors resynchronize at the next frame start
        source_error = 20;
        source_on = 1'b1;
        sink_load = 70;
        repeat (8000) @(posedge clk);
        source_error = 0;
        drain();
        finish_case("order errors");

        // resets in mid-traffic, and a first-cycle access after each
        for (int i = 0; i < 20; i++) begin
            source_on = 1'b1;
            tx_source_on = 1'b1;
            sink_load = 70;
            repeat ($urandom_range(10, 400)) @(posedge clk);
            reset_pulse();
        end
        repeat (500) @(posedge clk);
        drain();
        finish_case("resets in mid-traffic");

        // park inside traffic, between frames, after reset
        for (int i = 0; i < 10; i++) begin
            source_on = 1'b1;
            sink_load = 90;
            repeat ($urandom_range(10, 400)) @(posedge clk);
            park_check(64 * 4 * 4);
        end
        wait (next_subband == 6'd0 && !rxs_valid);
        source_on = 1'b0;
        repeat (20) @(posedge clk);
        park_check(10);
        reset_pulse();
        park_check(10);
        drain();
        finish_case("park");

        // tx idle only when crossing and output register are empty
        begin
            tx_source_on = 1'b1;
            sink_load = 0;
            repeat (50) @(posedge clk);
            if (idle) fail("idle with a vector waiting");
            drain();
        end
        finish_case("tx idle");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
