// Unit testbench of the datapath: schedule, lanes, spatial, canceller, tracker and gain
`timescale 1ns / 1ps

module datapath_tb;

    parameter integer LANES = 2;
    localparam integer II = (LANES == 3) ? 16 : 24;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    `include "datapath_dut.svh"

    // results
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed <= 20) begin
                $display("FAIL %s", what);
            end
        end
    endtask

    string case_dir;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // no pop before the datapath memories are initialised
    integer early_pops = 0;

    always @(posedge clk) begin
        if (rxf_valid && rxf_ready && !dp_init_done) begin
            early_pops <= early_pops + 1;
        end
    end

    // transmit vectors against the model, and drops
    reg  [127:0] expected_data [0:4095];
    reg  [5:0]   expected_subband [0:4095];
    reg          expected_sof [0:4095];
    integer      expected_count = 0;
    integer      tx_count = 0;
    integer      drops_seen = 0;
    integer      tx_random = 7;

    // the directed case at the end runs outside the model's case
    bit directed = 1'b0;

    always @(posedge clk) begin
        tx_random = (tx_random * 1103515245 + 12345) & 32'h7FFFFFFF;
        txf_ready <= ((tx_random >> 16) % 20) != 0;
        if (txf_valid && !directed) begin
            if (tx_count < expected_count) begin
                check((txf_data == expected_data[tx_count]) && (txf_sof == expected_sof[tx_count]) && (txf_subband == expected_subband[tx_count]),
                      $sformatf("tx vector %0d: got %0d %0d %032x, expected %0d %0d %032x", tx_count, txf_sof, txf_subband, txf_data,
                                expected_sof[tx_count], expected_subband[tx_count], expected_data[tx_count]));
            end else begin
                check(1'b0, $sformatf("tx vector %0d beyond the expected list", tx_count));
            end
            if (!txf_ready) begin
                drops_seen = drops_seen + 1;
            end
            tx_count = tx_count + 1;
        end
    end

    // gain words
    reg [7:0] expected_gain [0:255];
    integer   gain_expected = 0;
    integer   gain_count = 0;

    always @(posedge clk) begin
        if (rf_gain_valid && !directed) begin
            check((gain_count < gain_expected) && (rf_gain == expected_gain[gain_count]),
                  $sformatf("rf_gain %0d: got %02x, expected %02x", gain_count, rf_gain, expected_gain[gain_count]));
            gain_count = gain_count + 1;
        end
    end

    // pop spacing under sustained input
    integer popped = 0;
    integer run_pops = 0;
    integer last_pop = 0;
    integer spacing_min = 1000;
    integer spacing_max = 0;
    bit     sustained = 1'b0;

    always @(posedge clk) begin
        if (!sustained) begin
            run_pops = 0;
        end
        if (rxf_valid && rxf_ready) begin
            if (sustained && (run_pops > 0)) begin
                if (cycle - last_pop < spacing_min) spacing_min = cycle - last_pop;
                if (cycle - last_pop > spacing_max) spacing_max = cycle - last_pop;
            end
            last_pop = cycle;
            popped = popped + 1;
            if (sustained) run_pops = run_pops + 1;
        end
    end

    // register-port access
    task automatic mem_access(input bit write, input [3:0] sel, input [10:0] addr, input [63:0] wdata, output [63:0] rdata);
        integer wait_cycles;
        @(negedge clk);
        mem_req <= 1'b1;
        mem_write <= write;
        mem_sel <= sel;
        mem_addr <= addr;
        mem_wdata <= wdata;
        wait_cycles = 0;
        do begin
            @(negedge clk);
            wait_cycles = wait_cycles + 1;
        end while (!dp_mem_ack && wait_cycles < 200);
        rdata = dp_mem_rdata;
        check(dp_mem_ack, $sformatf("memory access sel %0d addr %0d answered", sel, addr));
        mem_req <= 1'b0;
    endtask

    // refresh engine: weight write and leakage read, each in its own thread
    task automatic weight_write(input [5:0] subband, input bit clear, input [63:0] words [0:7]);
        jac_wt_req <= 1'b1;
        jac_wt_subband <= subband;
        jac_wt_clear_taps <= clear;
        do @(negedge clk); while (!wt_jac_grant);
        jac_wt_req <= 1'b0;
        for (int n = 0; n < 8; n++) begin
            @(negedge clk);
            jac_wt_valid <= 1'b1;
            jac_wt_data <= words[n];
        end
        @(negedge clk);
        jac_wt_valid <= 1'b0;
    endtask

    reg [127:0] expected_leak [0:255];
    integer     leak_reads = 0;
    integer     leak_requests = 0;

    task automatic leak_read(input [5:0] subband);
        integer row;
        jac_leak_req <= 1'b1;
        jac_leak_subband <= subband;
        do @(negedge clk); while (!leak_jac_grant);
        jac_leak_req <= 1'b0;
        row = 0;
        while (row < 4) begin
            @(negedge clk);
            if (leak_jac_valid) begin
                check(leak_jac_data == expected_leak[4 * leak_reads + row],
                      $sformatf("leak read %0d row %0d: got %032x, expected %032x", leak_reads, row, leak_jac_data, expected_leak[4 * leak_reads + row]));
                row = row + 1;
            end
        end
        leak_reads = leak_reads + 1;
    endtask

    // requests of the refresh engine, served in order by their own thread
    reg [63:0] request_word [0:63][0:10];
    integer    request_count = 0;
    integer    request_served = 0;

    initial begin
        reg [63:0] w [0:7];
        forever begin
            @(negedge clk);
            if (request_served < request_count) begin
                if (request_word[request_served][0] == 64'd1) begin
                    for (int n = 0; n < 8; n++) w[n] = request_word[request_served][3 + n];
                    weight_write(request_word[request_served][1][5:0], request_word[request_served][2][0], w);
                end else begin
                    leak_read(request_word[request_served][1][5:0]);
                end
                request_served = request_served + 1;
            end
        end
    end

    // Weight writes of one subband against the window of a vector of that
    // subband, from its first weight read to the last of its eight tap writes,
    // all seen at the memory ports.
    bit       window_armed = 1'b0;
    bit       window_open = 1'b0;
    reg [5:0] window_subband = 6'd0;
    integer   window_reads = 0;
    integer   window_tap_writes = 0;
    integer   window_weight_writes = 0;
    integer   window_breaches = 0;

    always @(posedge clk) begin
        if (window_armed) begin
            if (weights_enable && weights_write && (weights_addr[8:3] == window_subband)) begin
                window_weight_writes = window_weight_writes + 1;
                if (window_open) begin
                    window_breaches = window_breaches + 1;
                    $error("weight word %0d of subband %0d written in cycle %0d, inside the window of a vector of that subband (after %0d of its tap writes)",
                           weights_addr[2:0], window_subband, cycle, window_tap_writes);
                end
            end
            if (weights_enable && !weights_write && (weights_addr[8:3] == window_subband) && !window_open && (window_tap_writes == 0)) begin
                window_open = 1'b1;
                window_reads = window_reads + 1;
            end
            if ((taps0_write_enable && (taps0_write_addr[7:2] == window_subband)) ||
                (taps1_write_enable && (taps1_write_addr[7:2] == window_subband))) begin
                window_tap_writes = window_tap_writes + 1;
                if (window_tap_writes == 8) window_open = 1'b0;
            end
        end
    end

    task automatic drain();
        while (tx_count < popped) @(negedge clk);
        repeat (3 * II) @(negedge clk);
    endtask

    // stimulus
    integer fd;
    integer code;
    string  line;
    string  kind;
    reg [127:0] field [0:11];
    reg [63:0]  words [0:7];
    reg [63:0]  rdata;

    // A short case (+short_case) is too brief for drops and a sustained run,
    // so the checks that need them are left to the model's long random case.
    bit short_case;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/unit/case";
        short_case = $test$plusargs("short_case");

        // expected transmit vectors, gains, leak reads
        fd = $fopen({case_dir, "/expected_tx.txt"}, "r");
        if (fd == 0) $fatal(1, "missing %s/expected_tx.txt", case_dir);
        while ($fgets(line, fd)) begin
            if (line.substr(0, 0) == "#") continue;
            code = $sscanf(line, "%h %h %h", field[0], field[1], field[2]);
            expected_sof[expected_count] = field[0][0];
            expected_subband[expected_count] = field[1][5:0];
            expected_data[expected_count] = field[2];
            expected_count = expected_count + 1;
        end
        $fclose(fd);
        fd = $fopen({case_dir, "/expected_gain.txt"}, "r");
        if (fd == 0) $fatal(1, "missing expected_gain.txt");
        while ($fgets(line, fd)) begin
            if (line.substr(0, 0) == "#") continue;
            code = $sscanf(line, "%h", field[0]);
            expected_gain[gain_expected] = field[0][7:0];
            gain_expected = gain_expected + 1;
        end
        $fclose(fd);
        fd = $fopen({case_dir, "/expected_leak.txt"}, "r");
        if (fd == 0) $fatal(1, "missing expected_leak.txt");
        code = 0;
        while ($fgets(line, fd)) begin
            if (line.substr(0, 0) == "#") continue;
            code = code + $sscanf(line, "%h", expected_leak[code]);
        end
        $fclose(fd);

        // reset, with valid input waiting from the start
        repeat (5) @(negedge clk);
        rst_n <= 1'b1;

        fd = $fopen({case_dir, "/stimulus.txt"}, "r");
        if (fd == 0) $fatal(1, "missing stimulus.txt");
        sustained = 1'b1;
        while ($fgets(line, fd)) begin
            if (line.substr(0, 0) == "#") continue;
            code = $sscanf(line, "%s", kind);
            if (kind == "end") break;
            if (kind == "vector") begin
                code = $sscanf(line, "vector %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5]);
                rxf_valid <= 1'b1;
                rxf_sof <= field[0][0];
                rxf_subband <= field[1][5:0];
                rxf_data <= field[2][111:0];
                lms_enable <= field[3][0];
                tracker_enable <= field[4][0];
                txf_peer_down <= field[5][0];
                do @(negedge clk); while (!(rxf_valid && rxf_ready));
                @(negedge clk);
                rxf_valid <= 1'b0;
            end else if (kind == "cfg") begin
                code = $sscanf(line, "cfg %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5]);
                sustained = 1'b0;
                drain();
                probe_level <= field[0][7:0];
                probe_delay <= field[1][3:0];
                track_shift <= field[2][3:0];
                lms_shift <= field[3][3:0];
                relay_gain <= field[4][7:0];
                gain_limit <= field[5][7:0];
                @(negedge clk);
                sustained = 1'b1;
            end else if (kind == "close") begin
                sustained = 1'b0;
                rxf_peer_down <= 1'b1;
                repeat (4 * II) @(negedge clk);
                rxf_peer_down <= 1'b0;
                @(negedge clk);
                sustained = 1'b1;
            end else if (kind == "weights") begin
                code = $sscanf(line, "weights %h %h %h %h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5],
                               field[6], field[7], field[8], field[9]);
                request_word[request_count][0] = 64'd1;
                for (int n = 0; n < 10; n++) request_word[request_count][1 + n] = field[n][63:0];
                request_count = request_count + 1;
            end else if (kind == "leak") begin
                code = $sscanf(line, "leak %h", field[0]);
                request_word[request_count][0] = 64'd2;
                request_word[request_count][1] = field[0][63:0];
                request_count = request_count + 1;
                leak_requests = leak_requests + 1;
            end else if (kind == "mem") begin
                code = $sscanf(line, "mem %h %h %h", field[0], field[1], field[2]);
                sustained = 1'b0;
                while (!dp_init_done) @(negedge clk);
                drain();
                mem_access(1'b1, field[0][3:0], field[1][10:0], field[2][63:0], rdata);
                sustained = 1'b1;
            end
        end
        $fclose(fd);
        sustained = 1'b0;
        drain();
        check(tx_count == expected_count, $sformatf("transmit vector count %0d, expected %0d", tx_count, expected_count));
        check((drops_seen > 0 || short_case) && tx_drops == drops_seen, $sformatf("tx_drops %0d, drops seen %0d", tx_drops, drops_seen));
        check(gain_count == gain_expected, $sformatf("rf_gain count %0d, expected %0d", gain_count, gain_expected));
        check(leak_reads == leak_requests && (leak_reads == 2 || short_case), $sformatf("leak reads %0d of %0d", leak_reads, leak_requests));
        check(early_pops == 0, "no pop before init");
        if (!short_case) begin
            check(spacing_min == II && spacing_max <= II + ((LANES == 3) ? II : 0),
                  $sformatf("pop spacing %0d to %0d cycles, interval %0d", spacing_min, spacing_max, II));
            $display("pop spacing under sustained input: %0d to %0d cycles", spacing_min, spacing_max);
        end

        // memory contents through the register port
        fd = $fopen({case_dir, "/expected_mem.txt"}, "r");
        if (fd == 0) $fatal(1, "missing expected_mem.txt");
        while ($fgets(line, fd)) begin
            if (line.substr(0, 0) == "#") continue;
            code = $sscanf(line, "%h %h %h", field[0], field[1], field[2]);
            mem_access(1'b0, field[0][3:0], field[1][10:0], 64'd0, rdata);
            check(rdata == field[2][63:0], $sformatf("memory sel %0d word %0d: got %016x, expected %016x", field[0], field[1], rdata, field[2][63:0]));
        end
        $fclose(fd);

        // register-port write and read-back on every memory
        for (int sel = 1; sel <= 10; sel++) begin
            if (sel == 3 || sel == 4) continue;
            mem_access(1'b1, sel[3:0], 11'd77, 64'h0123_4567_89AB_CDEF, rdata);
            mem_access(1'b0, sel[3:0], 11'd77, 64'd0, rdata);
            check(rdata == ((sel >= 6 && sel <= 9) ? 64'h89AB_CDEF : 64'h0123_4567_89AB_CDEF), $sformatf("write-back sel %0d: %016x", sel, rdata));
        end

        // park: rx reports parked, the crossing stays empty, the pipeline is empty
        park_req <= 1'b1;
        rx_parked_core <= 1'b1;
        repeat (20) @(negedge clk);
        check(sched_parked, "parked within 20 cycles of an idle rx");
        park_req <= 1'b0;
        rx_parked_core <= 1'b0;
        repeat (3) @(negedge clk);
        check(!sched_parked, "park released");

        // Late weight request. A write to subband 41 leaves the request's
        // subband at 41. A vector of subband 42 is popped in the last slot, and
        // the request for 42 rises in the slot after the next window decision
        // (slot 3, or 15 at three lanes). Its write must wait until that vector
        // has written its taps.
        while (request_served < request_count) @(negedge clk);
        directed = 1'b1;
        for (int n = 0; n < 8; n++) words[n] = {4{16'(n + 1)}};
        weight_write(6'd41, 1'b0, words);

        window_subband = 6'd42;
        window_armed = 1'b1;
        rxf_valid <= 1'b1;
        rxf_sof <= 1'b0;
        rxf_subband <= 6'd42;
        rxf_data <= {4{14'd1000, 14'd0}};
        lms_enable <= 1'b1;
        txf_peer_down <= 1'b0;
        do @(negedge clk); while (!(rxf_valid && rxf_ready));
        @(negedge clk);
        rxf_valid <= 1'b0;
        repeat ((LANES == 3) ? 15 : 3) @(negedge clk);
        weight_write(6'd42, 1'b0, words);
        repeat (3 * II) @(negedge clk);
        window_armed = 1'b0;
        check(window_reads == 1 && window_tap_writes == 8,
              $sformatf("late request: vector of subband 42 seen with %0d first reads and %0d tap writes", window_reads, window_tap_writes));
        check(window_weight_writes == 8, $sformatf("late request: %0d weight words of subband 42 written", window_weight_writes));
        check(window_breaches == 0, $sformatf("late request: %0d weight words written inside the vector's window", window_breaches));

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20000000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
