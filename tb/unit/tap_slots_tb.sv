// Register-port tap accesses against a full-rate stream with LMS on, traced for model/check_tap_slots.py, and against tap clearing
`timescale 1ns / 1ps

module tap_slots_tb;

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

    integer cycle = 0;
    integer trace = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // pops (with the vector's cycle 0), transmit vectors and gain words
    integer popped = 0;
    integer last_pop = 0;
    integer tx_count = 0;

    always @(posedge clk) begin
        if (rxf_valid && rxf_ready) begin
            popped = popped + 1;
            last_pop = cycle + 1;
            $fdisplay(trace, "pop %0d %0d", rxf_subband, cycle + 1);
        end
        if (txf_valid) begin
            tx_count = tx_count + 1;
            $fdisplay(trace, "tx %0d %0d %032x", txf_sof, txf_subband, txf_data);
        end
        if (rf_gain_valid) begin
            $fdisplay(trace, "gain %02x", rf_gain);
        end
    end

    // The datapath never reads and writes one tap word in one cycle, and a
    // register access must not either.
    integer collisions = 0;

    task automatic port_check(input integer memory, input bit read_enable, input [7:0] read_addr,
                              input bit write_enable, input [7:0] write_addr);
        if (read_enable && write_enable && (read_addr == write_addr)) begin
            collisions = collisions + 1;
            if (collisions <= 10) begin
                $display("taps%0d word %0d read and written in cycle %0d (slot %0d)", memory, read_addr, cycle, u_sched.slot);
            end
        end
    endtask

    always @(posedge clk) begin
        port_check(0, taps0_read_enable, taps0_read_addr, taps0_write_enable, taps0_write_addr);
        port_check(1, taps1_read_enable, taps1_read_addr, taps1_write_enable, taps1_write_addr);
        port_check(2, taps2_read_enable, taps2_read_addr, taps2_write_enable, taps2_write_addr);
        port_check(3, taps3_read_enable, taps3_read_addr, taps3_write_enable, taps3_write_addr);
    end

    // register-port access, called at a falling edge; the trace gets the
    // cycle of the request and of the acknowledge, unless kind is empty
    task automatic access(input bit write, input [3:0] sel, input [10:0] addr, input [63:0] wdata, input string kind);
        integer request;
        integer wait_cycles;
        mem_req <= 1'b1;
        mem_write <= write;
        mem_sel <= sel;
        mem_addr <= addr;
        mem_wdata <= wdata;
        request = cycle;
        wait_cycles = 0;
        do begin
            @(negedge clk);
            wait_cycles = wait_cycles + 1;
        end while (!dp_mem_ack && wait_cycles < 200);
        check(dp_mem_ack, $sformatf("%s sel %0d word %0d answered", kind, sel, addr));
        if (kind != "") begin
            if (write) begin
                $fdisplay(trace, "%s %0d %0d %08x %0d %0d", kind, sel, addr, wdata[31:0], request, cycle);
            end else begin
                $fdisplay(trace, "%s %0d %0d %0d %0d %016x", kind, sel, addr, request, cycle, dp_mem_rdata);
            end
        end
        mem_req <= 1'b0;
    endtask

    // timed accesses, each issued in its own cycle by this thread
    reg [63:0] queue_data [0:1023];
    reg [10:0] queue_addr [0:1023];
    reg [3:0]  queue_sel [0:1023];
    bit        queue_write [0:1023];
    integer    queue_at [0:1023];
    integer    queued = 0;
    integer    issued = 0;
    bit        busy = 1'b0;

    initial begin
        forever begin
            @(negedge clk);
            if ((issued < queued) && (cycle >= queue_at[issued])) begin
                check(cycle == queue_at[issued], $sformatf("access %0d issued in cycle %0d, due in %0d", issued, cycle, queue_at[issued]));
                busy = 1'b1;
                access(queue_write[issued], queue_sel[issued], queue_addr[issued], queue_data[issued],
                       queue_write[issued] ? "write" : "read");
                issued = issued + 1;
                busy = 1'b0;
            end
        end
    end

    // weight write of the refresh engine that clears the subband's taps, with
    // a register-port read of one tap word requested a set number of cycles
    // after the grant
    task automatic clear_and_read(input [5:0] subband, input [10:0] addr, input integer offset, output [63:0] rdata);
        integer granted;
        jac_wt_req <= 1'b1;
        jac_wt_subband <= subband;
        jac_wt_clear_taps <= 1'b1;
        do @(negedge clk); while (!wt_jac_grant);
        granted = cycle;
        jac_wt_req <= 1'b0;
        fork
            begin
                for (int n = 0; n < 8; n++) begin
                    @(negedge clk);
                    jac_wt_valid <= 1'b1;
                    jac_wt_data <= {4{16'(n + 1)}};
                end
                @(negedge clk);
                jac_wt_valid <= 1'b0;
            end
            begin
                while (cycle < granted + offset) @(negedge clk);
                access(1'b0, 4'd6, addr, 64'd0, "");
                rdata = dp_mem_rdata;
            end
        join
        repeat (2 * II) @(negedge clk);
    endtask

    task automatic drain();
        while ((tx_count < popped) || (issued < queued) || busy) @(negedge clk);
        repeat (3 * II) @(negedge clk);
    endtask

    // stimulus
    string  case_dir;
    string  trace_name;
    integer fd;
    integer code;
    string  line;
    string  kind;
    reg [127:0] field [0:5];

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case");
        if (!$value$plusargs("trace=%s", trace_name)) $fatal(1, "no +trace");
        trace = $fopen(trace_name, "w");
        if (trace == 0) $fatal(1, "cannot write %s", trace_name);
        $fdisplay(trace, "lanes %0d", LANES);
        lms_enable <= 1'b1;
        tracker_enable <= 1'b0;

        repeat (5) @(negedge clk);
        rst_n <= 1'b1;

        fd = $fopen({case_dir, "/stimulus.txt"}, "r");
        if (fd == 0) $fatal(1, "missing %s/stimulus.txt", case_dir);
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
                drain();
                probe_level <= field[0][7:0];
                probe_delay <= field[1][3:0];
                track_shift <= field[2][3:0];
                lms_shift <= field[3][3:0];
                relay_gain <= field[4][7:0];
                gain_limit <= field[5][7:0];
                @(negedge clk);
            end else if (kind == "write" || kind == "read") begin
                // offset from cycle 0 of the vector popped last
                if (kind == "write") begin
                    code = $sscanf(line, "write %h %h %h %h", field[0], field[1], field[2], field[3]);
                end else begin
                    code = $sscanf(line, "read %h %h %h", field[0], field[1], field[3]);
                    field[2] = 128'd0;
                end
                queue_write[queued] = (kind == "write");
                queue_sel[queued] = field[0][3:0];
                queue_addr[queued] = field[1][10:0];
                queue_data[queued] = field[2][63:0];
                queue_at[queued] = last_pop + field[3][31:0];
                check(queue_at[queued] > cycle, $sformatf("%s at offset %0d queued in cycle %0d, after it was due", kind, field[3], cycle));
                queued = queued + 1;
            end else begin
                $fatal(1, "unknown stimulus line: %s", line);
            end
        end
        $fclose(fd);
        drain();
        check(tx_count == popped, $sformatf("%0d vectors transmitted of %0d popped", tx_count, popped));

        // every tap and history word at the end
        for (int sel = 6; sel <= 10; sel++) begin
            for (int address = 0; address < 256; address++) begin
                @(negedge clk);
                access(1'b0, sel[3:0], address[10:0], 64'd0, "final");
            end
        end

        $fdisplay(trace, "end");
        $fclose(trace);
        check(collisions == 0, $sformatf("%0d cycles with a tap word read and written at once while streaming", collisions));
        collisions = 0;

        // Tap clearing of subband 60 against a read of each of its taps0
        // words in every phase. The read returns the word as it was written,
        // or zero once the clear has passed it.
        for (int d = 0; d < 4; d++) begin
            for (int offset = 1; offset <= 2 * II; offset++) begin
                reg [63:0] written;
                reg [63:0] rdata;
                written = {32'd0, 16'(16'h1000 + offset), 16'(16'h0100 + d)};
                @(negedge clk);
                access(1'b1, 4'd6, 11'(240 + d), written, "");
                @(negedge clk);
                clear_and_read(6'd60, 11'(240 + d), offset, rdata);
                check(rdata == written || rdata == 64'd0,
                      $sformatf("taps0 word %0d read %0d cycles after the clear's grant: %016x, expected %016x or zero", 240 + d, offset, rdata, written));
                @(negedge clk);
                access(1'b0, 4'd6, 11'(240 + d), 64'd0, "");
                check(dp_mem_rdata == 64'd0, $sformatf("taps0 word %0d after the clear: %016x", 240 + d, dp_mem_rdata));
            end
        end

        check(collisions == 0, $sformatf("%0d cycles with a tap word read and written at once while clearing", collisions));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50000000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
