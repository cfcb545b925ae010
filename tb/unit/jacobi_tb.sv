// Unit testbench of the Jacobi refresh engine against the model's expected memory contents
`timescale 1ns / 1ps

module jacobi_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.255 clk = ~clk;

    // engine ports
    logic         eig_rx_enable;
    logic         eig_rx_write;
    logic [8:0]   eig_rx_addr;
    logic [63:0]  eig_rx_wdata;
    logic [63:0]  eig_rx_rdata;
    logic         eig_tx_enable;
    logic         eig_tx_write;
    logic [8:0]   eig_tx_addr;
    logic [63:0]  eig_tx_wdata;
    logic [63:0]  eig_tx_rdata;
    logic         jac_leak_req;
    logic [5:0]   jac_leak_subband;
    logic         leak_jac_grant = 1'b0;
    logic         leak_jac_valid = 1'b0;
    logic [127:0] leak_jac_data = '0;
    logic         jac_wt_req;
    logic [5:0]   jac_wt_subband;
    logic         jac_wt_clear_taps;
    logic         wt_jac_grant = 1'b0;
    logic         jac_wt_valid;
    logic [63:0]  jac_wt_data;
    logic         refresh_enable = 1'b0;
    logic         refresh_once = 1'b0;
    logic         refresh_busy;
    logic [15:0]  passes;
    logic [15:0]  pass_cycles;
    logic         jac_wb;
    logic [5:0]   jac_wb_subband;
    logic         mem_req = 1'b0;
    logic         mem_write = 1'b0;
    logic [3:0]   mem_sel = 4'd0;
    logic [10:0]  mem_addr = 11'd0;
    logic [63:0]  mem_wdata = 64'd0;
    logic         mem_ack;
    logic [63:0]  mem_rdata;
    logic         init_done;

    fbc_jacobi dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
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
        .mem_ack           (mem_ack),
        .mem_rdata         (mem_rdata),
        .init_done         (init_done)
    );

    // eigenbasis memories: registered address, data one clock later, held while idle
    logic [63:0] eig_rx_mem [0:511];
    logic [63:0] eig_tx_mem [0:511];

    always @(posedge clk) begin
        if (eig_rx_enable) begin
            if (eig_rx_write)
                eig_rx_mem[eig_rx_addr] <= eig_rx_wdata;
            else
                eig_rx_rdata <= eig_rx_mem[eig_rx_addr];
        end
        if (eig_tx_enable) begin
            if (eig_tx_write)
                eig_tx_mem[eig_tx_addr] <= eig_tx_wdata;
            else
                eig_tx_rdata <= eig_tx_mem[eig_tx_addr];
        end
    end

    // expected data
    logic [63:0] leak_first [0:511];
    logic [63:0] leak_second [0:511];
    logic [63:0] expect_first [0:1535];
    logic [63:0] expect_second [0:1535];
    logic [0:0]  clear_first [0:63];
    logic [0:0]  clear_second [0:63];
    logic [63:0] expect_second_all [0:18431];
    logic [0:0]  clear_second_all [0:767];
    logic [63:0] correction_cases [0:4223];
    logic        use_second = 1'b0;

    // pass 2 is the second pass since reset, so its correction slot is 1
    initial begin
        $readmemh("tests/cases/jacobi_g.hex", leak_first);
        $readmemh("tests/cases/jacobi_g2.hex", leak_second);
        $readmemh("tests/cases/jacobi_pass1.hex", expect_first);
        $readmemh("tests/cases/jacobi_pass2.hex", expect_second_all);
        $readmemh("tests/cases/jacobi_clear1.hex", clear_first);
        $readmemh("tests/cases/jacobi_clear2.hex", clear_second_all);
        $readmemh("tests/cases/correction_rounding.hex", correction_cases);
        for (int i = 0; i < 1536; i++) expect_second[i] = expect_second_all[1536 + i];
        for (int i = 0; i < 64; i++) clear_second[i] = clear_second_all[64 + i];
    end

    function automatic logic [63:0] leak_word(input int subband, input int index);
        return use_second ? leak_second[8 * subband + index] : leak_first[8 * subband + index];
    endfunction

    // Grant waits, counted from the first cycle of the request to the grant
    // cycle. Random while negative; fixed in the worst-wait pass, where the
    // rows also come three cycles after the grant, as the tracker sends them.
    // Subbands 0 to 2 have a wait of their own there, since a frame cut short
    // just before can hold their weight window longer.
    int leak_wait = -1;
    int weight_wait = -1;
    int weight_wait_cut = -1;

    // leakage arbiter stub
    initial begin
        forever begin
            @(negedge clk);
            if (jac_leak_req && !leak_jac_grant) begin
                int subband;
                subband = jac_leak_subband;
                // in pass 2 a few grants come late enough to hold the slot boundary
                if (use_second && (subband % 16 == 7))
                    repeat (200) @(negedge clk);
                else if (leak_wait >= 0)
                    repeat (leak_wait) @(negedge clk);
                else
                    repeat ($urandom_range(0, 24)) @(negedge clk);
                leak_jac_grant <= 1'b1;
                @(negedge clk);
                leak_jac_grant <= 1'b0;
                repeat ((leak_wait >= 0) ? 2 : $urandom_range(0, 3)) @(negedge clk);
                for (int a = 0; a < 4; a++) begin
                    leak_jac_valid <= 1'b1;
                    leak_jac_data <= {leak_word(subband, 4 + a), leak_word(subband, a)};
                    @(negedge clk);
                end
                leak_jac_valid <= 1'b0;
                leak_jac_data <= '0;
            end
        end
    end

    // weight arbiter stub, collecting every write
    logic [63:0] weights [0:511];
    logic [0:0]  clears [0:63];
    int          weight_writes = 0;
    int          max_weight_wait = 60;

    initial begin
        forever begin
            @(negedge clk);
            if (jac_wt_req && !wt_jac_grant) begin
                int subband;
                logic clear;
                subband = jac_wt_subband;
                clear = jac_wt_clear_taps;
                if ((weight_wait_cut >= 0) && (subband <= 2))
                    repeat (weight_wait_cut) @(negedge clk);
                else if (weight_wait >= 0)
                    repeat (weight_wait) @(negedge clk);
                else
                    repeat ($urandom_range(0, max_weight_wait)) @(negedge clk);
                wt_jac_grant <= 1'b1;
                @(negedge clk);
                wt_jac_grant <= 1'b0;
                for (int i = 0; i < 8; i++) begin
                    if (i > 0)
                        @(negedge clk);
                    if (!jac_wt_valid)
                        $display("weight window of subband %0d: valid low in cycle %0d", subband, i);
                    weights[8 * subband + i] = jac_wt_data;
                end
                clears[subband] = clear;
                weight_writes++;
            end
        end
    end

    // register-port reads of the eigenbases while the refresh runs
    int bus_reads = 0;
    int bus_late = 0;
    logic bus_traffic = 1'b0;

    initial begin
        forever begin
            @(negedge clk);
            if (bus_traffic && init_done && ($urandom_range(0, 15) == 0)) begin
                int waited;
                mem_req <= 1'b1;
                mem_write <= 1'b0;
                mem_sel <= $urandom_range(3, 4);
                mem_addr <= $urandom_range(0, 511);
                waited = 0;
                do begin
                    @(negedge clk);
                    waited++;
                end while (!mem_ack && waited < 200);
                if (!mem_ack)
                    bus_late++;
                mem_req <= 1'b0;
                bus_reads++;
            end
        end
    end

    int passed = 0;
    int failed = 0;
    int shown = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (shown < 20) begin
                $display("FAIL %s", what);
                shown++;
            end
        end
    endtask

    task automatic compare_pass(input int number);
        for (int s = 0; s < 64; s++) begin
            bit ok_rx = 1;
            bit ok_tx = 1;
            bit ok_wt = 1;
            for (int i = 0; i < 8; i++) begin
                logic [63:0] expect_rx;
                logic [63:0] expect_tx;
                logic [63:0] expect_wt;
                expect_rx = (number == 1) ? expect_first[24 * s + i] : expect_second[24 * s + i];
                expect_tx = (number == 1) ? expect_first[24 * s + 8 + i] : expect_second[24 * s + 8 + i];
                expect_wt = (number == 1) ? expect_first[24 * s + 16 + i] : expect_second[24 * s + 16 + i];
                if (eig_rx_mem[8 * s + i] !== expect_rx) begin
                    ok_rx = 0;
                    if (shown < 20)
                        $display("pass %0d subband %0d eig_rx word %0d: %h, expected %h", number, s, i, eig_rx_mem[8 * s + i], expect_rx);
                end
                if (eig_tx_mem[8 * s + i] !== expect_tx) begin
                    ok_tx = 0;
                    if (shown < 20)
                        $display("pass %0d subband %0d eig_tx word %0d: %h, expected %h", number, s, i, eig_tx_mem[8 * s + i], expect_tx);
                end
                if (weights[8 * s + i] !== expect_wt) begin
                    ok_wt = 0;
                    if (shown < 20)
                        $display("pass %0d subband %0d weight word %0d: %h, expected %h", number, s, i, weights[8 * s + i], expect_wt);
                end
            end
            check(ok_rx, $sformatf("pass %0d subband %0d eig_rx", number, s));
            check(ok_tx, $sformatf("pass %0d subband %0d eig_tx", number, s));
            check(ok_wt, $sformatf("pass %0d subband %0d weights", number, s));
            check(clears[s] === ((number == 1) ? clear_first[s] : clear_second[s]),
                  $sformatf("pass %0d subband %0d tap clear %0d", number, s, clears[s]));
        end
    endtask

    task automatic run_pass(input int number);
        int waited;
        weight_writes = 0;
        @(negedge clk);
        refresh_once <= 1'b1;
        @(negedge clk);
        refresh_once <= 1'b0;
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (!refresh_busy && waited < 10);
        waited = 0;
        while (refresh_busy && waited < 40000) begin
            @(negedge clk);
            waited++;
        end
        check(!refresh_busy, $sformatf("pass %0d finishes", number));
        check(passes == number, $sformatf("passes counter %0d after pass %0d", passes, number));
        check(weight_writes == 64, $sformatf("pass %0d wrote %0d weight sets", number, weight_writes));
        check(pass_cycles <= 16'd11750, $sformatf("pass %0d took %0d cycles", number, pass_cycles));
        $display("FIGURE pass_cycles %0d", pass_cycles);
        repeat (4) @(negedge clk);
    endtask

    // Rotation loop: each pivot read opens a rotation of its side, and the
    // rotator's writes of that side close the rotations in issue order, twelve
    // writes each (eight for the last rotation of a sweep, which has no rows of
    // A to update). The distance from the pivot read to the last write must not
    // exceed 24 cycles (requirements, "Known risks").
    localparam int ROTATION_LIMIT = 24;
    longint cycle_now = 0;
    longint open_pivot [2][$];
    int     open_left [2][$];
    int     rotations_measured = 0;
    int     rotations_over = 0;
    int     worst_rotation = 0;

    always @(posedge clk) begin
        cycle_now <= cycle_now + 1;
        if (rst_n && dut.u_sweep.pivot_valid) begin
            open_pivot[dut.u_sweep.pivot_side].push_back(cycle_now);
            open_left[dut.u_sweep.pivot_side].push_back((dut.u_sweep.pivot_index == 3'd5) ? 8 : 12);
        end
        if (rst_n && dut.u_sweep.rotated_valid) begin
            int side;
            side = dut.u_sweep.rotated_target[7];
            if (open_left[side].size() == 0) begin
                rotations_over++;
                $display("FAIL rotator write of side %0d with no open rotation", side);
            end else begin
                open_left[side][0] = open_left[side][0] - 1;
                if (open_left[side][0] == 0) begin
                    int distance;
                    distance = int'(cycle_now - open_pivot[side][0]);
                    rotations_measured++;
                    if (distance > worst_rotation)
                        worst_rotation = distance;
                    if (distance > ROTATION_LIMIT) begin
                        if (rotations_over < 5)
                            $display("FAIL rotation of side %0d read at cycle %0d ends %0d cycles later", side, open_pivot[side][0], distance);
                        rotations_over++;
                    end
                    void'(open_pivot[side].pop_front());
                    void'(open_left[side].pop_front());
                end
            end
        end
    end

    // The write-back and weights share each side's row port with the
    // rotator, which must then fetch no V row of that side.
    int row_port_clashes = 0;

    always @(posedge clk) begin
        if (rst_n && dut.u_sweep.sequence_valid && !dut.u_sweep.step_is_a
            && dut.u_sweep.row_read[dut.u_sweep.sequence_side]) begin
            if (row_port_clashes < 5)
                $display("FAIL row port of side %0d read by the write-back while the rotator fetches a V row", dut.u_sweep.sequence_side);
            row_port_clashes++;
        end
    end

    task automatic check_rotations();
        check(rotations_measured == 2 * 64 * 12, $sformatf("%0d rotations measured in two passes", rotations_measured));
        check(open_left[0].size() == 0 && open_left[1].size() == 0, "every rotation ends");
        check(rotations_over == 0, $sformatf("%0d rotations over %0d cycles, worst %0d", rotations_over, ROTATION_LIMIT, worst_rotation));
        $display("FIGURE rotation_cycles %0d", worst_rotation);
        check(row_port_clashes == 0, $sformatf("%0d cycles where the write-back and the rotator read one row port", row_port_clashes));
    endtask

    int jac_wb_count = 0;

    always @(negedge clk) begin
        if (jac_wb)
            jac_wb_count++;
    end

    initial begin
        int waited;
        repeat (5) @(negedge clk);
        rst_n <= 1'b1;

        // identity after reset, and no answer before it
        waited = 0;
        while (!init_done && waited < 1000) begin
            @(negedge clk);
            check(!mem_ack, "no bus answer during initialisation");
            waited++;
        end
        check(init_done, "initialisation ends");
        @(negedge clk);
        begin
            bit identity = 1;
            for (int s = 0; s < 64; s++) begin
                for (int i = 0; i < 8; i++) begin
                    logic [63:0] word;
                    word = ((i == 0) || (i == 5)) ? 64'h4000 : (((i == 2) || (i == 7)) ? 64'h0000_4000_0000_0000 : 64'd0);
                    if ((eig_rx_mem[8 * s + i] !== word) || (eig_tx_mem[8 * s + i] !== word))
                        identity = 0;
                end
            end
            check(identity, "identity eigenbases after reset");
        end

        bus_traffic = 1'b1;
        run_pass(1);
        compare_pass(1);
        use_second = 1'b1;
        run_pass(2);
        compare_pass(2);
        bus_traffic = 1'b0;
        repeat (300) @(negedge clk);
        check(jac_wb_count == 256, $sformatf("%0d write-back notices in two passes", jac_wb_count));
        check_rotations();
        check(bus_late == 0, $sformatf("%0d of %0d register-port reads not answered", bus_late, bus_reads));
        $display("register-port reads during the passes: %0d", bus_reads);

        // read back through the register port
        begin
            bit ok = 1;
            for (int w = 0; w < 1024; w++) begin
                logic [63:0] expected;
                expected = (w < 512) ? expect_second[24 * (w >> 3) + (w & 7)] : expect_second[24 * ((w - 512) >> 3) + 8 + (w & 7)];
                mem_req <= 1'b1;
                mem_write <= 1'b0;
                mem_sel <= (w < 512) ? 4'd3 : 4'd4;
                mem_addr <= w & 511;
                waited = 0;
                do begin
                    @(negedge clk);
                    waited++;
                end while (!mem_ack && waited < 50);
                if (!mem_ack || (mem_rdata !== expected))
                    ok = 0;
                mem_req <= 1'b0;
                @(negedge clk);
            end
            check(ok, "eigenbases read back through the register port");
        end

        // Pass 1 again after a reset, with every grant at the longest wait
        // the leakage and weight arbiters give at two lanes. The pass must
        // still end within 11,750 cycles.
        leak_wait = 24;
        weight_wait = 97;
        weight_wait_cut = 169;
        void'($value$plusargs("leak_wait=%d", leak_wait));
        void'($value$plusargs("weight_wait=%d", weight_wait));
        void'($value$plusargs("weight_wait_cut=%d", weight_wait_cut));
        use_second = 1'b0;
        @(negedge clk);
        rst_n <= 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        waited = 0;
        while (!init_done && waited < 1000) begin
            @(negedge clk);
            waited++;
        end
        check(init_done, "initialisation ends after the second reset");
        bus_traffic = 1'b1;
        run_pass(1);
        compare_pass(1);
        bus_traffic = 1'b0;
        $display("worst-wait pass: leakage grants wait %0d cycles, weight grants %0d (subbands 0 to 2: %0d), pass %0d cycles",
                 leak_wait, weight_wait, weight_wait_cut, pass_cycles);
        $display("FIGURE pass_cycles_worst_wait %0d", pass_cycles);

        // Passes 1 and 2 after a third reset with the leakage of the
        // correction cases. In four subbands pass 2 corrects transmit entries
        // that lie within one product's lowest bit of a rounding step.
        for (int i = 0; i < 512; i++) begin
            leak_first[i] = correction_cases[i];
            leak_second[i] = correction_cases[512 + i];
        end
        for (int i = 0; i < 1536; i++) begin
            expect_first[i] = correction_cases[1024 + i];
            expect_second[i] = correction_cases[2560 + i];
        end
        for (int i = 0; i < 64; i++) begin
            clear_first[i] = correction_cases[4096 + i][0];
            clear_second[i] = correction_cases[4160 + i][0];
        end
        leak_wait = -1;
        weight_wait = -1;
        weight_wait_cut = -1;
        use_second = 1'b0;
        @(negedge clk);
        rst_n <= 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        waited = 0;
        while (!init_done && waited < 1000) begin
            @(negedge clk);
            waited++;
        end
        check(init_done, "initialisation ends after the third reset");
        run_pass(1);
        compare_pass(1);
        use_second = 1'b1;
        run_pass(2);
        compare_pass(2);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
