// Unit testbench of fbc_cdc_fifo: random clock ratios, resets of each half and clock stops
`timescale 1ns/1ps
module cdc_fifo_tb;

    localparam int WIDTH = 40;
    localparam int TRIALS = 80;

    logic             wr_clk = 1'b0;
    logic             rd_clk = 1'b0;
    logic             wr_rst_n = 1'b0;
    logic             rd_rst_n = 1'b0;
    logic             wr_valid = 1'b0;
    logic [WIDTH-1:0] wr_data = '0;
    logic             rd_ready = 1'b0;
    wire              wr_ready;
    wire              wr_peer_down;
    wire              rd_valid;
    wire [WIDTH-1:0]  rd_data;
    wire              rd_peer_down;

    realtime wr_half = 5.0;
    realtime rd_half = 5.0;
    bit      wr_stop = 1'b0;
    bit      rd_stop = 1'b0;
    int      wr_load = 50;
    int      rd_load = 50;
    bit      writing = 1'b0;
    bit      draining = 1'b0;

    int unsigned next_seq = 1;
    int unsigned last_written = 0;
    int unsigned last_read = 0;
    int unsigned loss_ok = 0;
    int unsigned reads = 0;
    int          errors = 0;
    int          passed = 0;
    int          failed = 0;

    fbc_cdc_fifo #(
        .WIDTH (WIDTH)
    ) dut (
        .test_enable  (1'b0),
        .wr_clk       (wr_clk),
        .wr_rst_n     (wr_rst_n),
        .wr_valid     (wr_valid),
        .wr_ready     (wr_ready),
        .wr_data      (wr_data),
        .wr_peer_down (wr_peer_down),
        .rd_clk       (rd_clk),
        .rd_rst_n     (rd_rst_n),
        .rd_valid     (rd_valid),
        .rd_ready     (rd_ready),
        .rd_data      (rd_data),
        .rd_peer_down (rd_peer_down)
    );

    // clocks that can stop
    always begin
        #(wr_half);
        if (!wr_stop) wr_clk = ~wr_clk;
    end

    always begin
        #(rd_half);
        if (!rd_stop) rd_clk = ~rd_clk;
    end

    function automatic logic [WIDTH-1:0] encode(input int unsigned seq);
        return {seq[23:0], seq[15:0] ^ 16'hC3A5};
    endfunction

    task automatic fail(input string what);
        errors++;
        if (errors < 5) $display("  error at %0t: %s", $realtime, what);
    endtask

    // writer
    always @(posedge wr_clk) begin
        if (!wr_rst_n && wr_ready) fail("wr_ready high in reset");
        if (wr_valid && wr_ready) begin
            last_written = next_seq;
            next_seq++;
        end
        if (wr_peer_down) loss_ok = last_written;
        wr_valid <= writing && ($urandom_range(99) < wr_load);
        wr_data <= encode(next_seq);
    end

    // reader and checks
    always @(posedge rd_clk) begin
        int unsigned seq;
        if (!rd_rst_n && rd_valid) fail("rd_valid high in reset");
        if (rd_valid && rd_ready) begin
            seq = {8'd0, rd_data[WIDTH-1:16]};
            reads++;
            if (rd_data != encode(seq)) fail($sformatf("corrupt entry %h", rd_data));
            else if (seq <= last_read) fail($sformatf("repeat or reorder: %0d after %0d", seq, last_read));
            else if (seq != last_read + 1 && seq - 1 > loss_ok) fail($sformatf("lost %0d..%0d outside a reset", last_read + 1, seq - 1));
            last_read = seq;
        end
        rd_ready <= draining || ($urandom_range(99) < rd_load);
    end

    task automatic wait_ns(input int ns);
        #(ns * 1.0);
    endtask

    task automatic mark_disturbance();
        loss_ok = last_written;
    endtask

    task automatic reset_half(input bit write_side, input int length);
        mark_disturbance();
        if (write_side) wr_rst_n = 1'b0;
        else rd_rst_n = 1'b0;
        wait_ns(length);
        if (write_side) wr_rst_n = 1'b1;
        else rd_rst_n = 1'b1;
    endtask

    task automatic run_trial(input int trial);
        int kind;
        int length;
        errors = 0;
        wr_half = $urandom_range(20, 200) / 10.0;
        rd_half = $urandom_range(20, 200) / 10.0;
        if (rd_half > 4 * wr_half) rd_half = 4 * wr_half;
        if (wr_half > 4 * rd_half) wr_half = 4 * rd_half;
        wr_load = $urandom_range(10, 100);
        rd_load = $urandom_range(10, 100);
        kind = trial % 10;
        writing = 1'b1;
        draining = 1'b0;
        wait_ns($urandom_range(200, 2000));
        length = $urandom_range(1, 400);
        case (kind)
            1: reset_half(1'b1, length);
            2: reset_half(1'b0, length);
            3: begin
                wr_stop = 1'b1;
                wait_ns(length * 4);
                wr_stop = 1'b0;
            end
            4: begin
                rd_stop = 1'b1;
                wait_ns(length * 4);
                rd_stop = 1'b0;
            end
            5: begin
                wr_stop = 1'b1;
                wait_ns(length);
                reset_half(1'b1, length);
                wait_ns(length);
                wr_rst_n = 1'b0;
                wr_stop = 1'b0;
                wait_ns(length);
                wr_rst_n = 1'b1;
            end
            6: begin
                rd_stop = 1'b1;
                wait_ns(length);
                mark_disturbance();
                rd_rst_n = 1'b0;
                wait_ns(length);
                rd_stop = 1'b0;
                wait_ns(length);
                rd_rst_n = 1'b1;
            end
            7: begin
                mark_disturbance();
                wr_rst_n = 1'b0;
                wait_ns($urandom_range(0, 100));
                rd_rst_n = 1'b0;
                wait_ns(length);
                wr_rst_n = 1'b1;
                wait_ns($urandom_range(0, 100));
                rd_rst_n = 1'b1;
            end
            8: begin
                wr_stop = 1'b1;
                wait_ns($urandom_range(1, 8) * wr_half);
                reset_half(1'b0, $urandom_range(1, 40));
                wr_stop = 1'b0;
            end
            9: begin
                rd_stop = 1'b1;
                wait_ns($urandom_range(1, 8) * rd_half);
                reset_half(1'b1, $urandom_range(1, 40));
                rd_stop = 1'b0;
            end
            default: begin
            end
        endcase
        fork
            begin
                wait (!wr_peer_down && !rd_peer_down);
            end
            begin
                wait_ns(20000);
                fail("crossing did not come back up");
            end
        join_any
        disable fork;
        wait_ns($urandom_range(500, 3000));
        writing = 1'b0;
        draining = 1'b1;
        wait_ns(4000);
        if (last_read != last_written) fail($sformatf("not drained: read %0d of %0d", last_read, last_written));
        if (reads == 0) fail("nothing read");
        if (errors == 0) passed++;
        else failed++;
        $display("trial %0d kind %0d wr %.1f ns rd %.1f ns: %s", trial, kind, 2 * wr_half, 2 * rd_half, errors == 0 ? "pass" : "FAIL");
        reads = 0;
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        #50;
        wr_rst_n = 1'b1;
        #30;
        rd_rst_n = 1'b1;
        for (int trial = 0; trial < TRIALS; trial++) begin
            run_trial(trial);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
