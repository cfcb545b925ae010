// Unit testbench of the configuration path: fbc_pkt_port, fbc_cfg_cdc and fbc_regs
`timescale 1ns/1ps
module pkt_tb;

    logic cfg_clk = 1'b0;
    logic core_clk = 1'b0;
    logic cfg_pin_n = 1'b0;
    logic core_pin_n = 1'b0;
    wire  cfg_rst_n;
    wire  core_rst_n;
    always #20.0 cfg_clk = ~cfg_clk;
    always #4.255 core_clk = ~core_clk;

    fbc_reset_sync u_cfg_reset (.clk (cfg_clk), .rst_in_n (cfg_pin_n), .test_mode (1'b0), .rst_out_n (cfg_rst_n));
    fbc_reset_sync u_core_reset (.clk (core_clk), .rst_in_n (core_pin_n), .test_mode (1'b0), .rst_out_n (core_rst_n));

    logic        pkt_in_valid = 1'b0;
    wire         pkt_in_ready;
    logic [7:0]  pkt_in_data = 8'd0;
    wire         pkt_out_valid;
    logic        pkt_out_ready = 1'b0;
    wire  [7:0]  pkt_out_data;
    wire         req_valid;
    wire         req_ready;
    wire         req_write;
    wire  [15:0] req_addr;
    wire  [31:0] req_wdata;
    wire         resp_valid;
    wire  [7:0]  resp_status;
    wire  [31:0] resp_rdata;
    logic        core_ready = 1'b0;
    wire         reg_req;
    wire         reg_write;
    wire  [15:0] reg_addr;
    wire  [31:0] reg_wdata;
    wire         reg_ack;
    wire  [7:0]  reg_status;
    wire  [31:0] reg_rdata;
    wire         refresh_enable;
    wire         refresh_once;
    wire         lms_enable;
    wire         tracker_enable;
    wire  [7:0]  probe_level;
    wire  [3:0]  probe_delay;
    wire  [3:0]  track_shift;
    wire  [3:0]  lms_shift;
    wire  [7:0]  relay_gain;
    wire  [7:0]  gain_limit;
    logic        jac_wb = 1'b0;
    logic [5:0]  jac_wb_subband = 6'd0;
    wire         mem_req;
    wire         mem_write;
    wire  [3:0]  mem_sel;
    wire  [10:0] mem_addr;
    wire  [63:0] mem_wdata;
    logic        mem_ack = 1'b0;
    logic [63:0] mem_rdata = 64'd0;

    fbc_pkt_port u_pkt (
        .clk (cfg_clk), .rst_n (cfg_rst_n), .test_enable (1'b0),
        .pkt_in_valid (pkt_in_valid), .pkt_in_ready (pkt_in_ready), .pkt_in_data (pkt_in_data),
        .pkt_out_valid (pkt_out_valid), .pkt_out_ready (pkt_out_ready), .pkt_out_data (pkt_out_data),
        .req_valid (req_valid), .req_ready (req_ready), .req_write (req_write), .req_addr (req_addr),
        .req_wdata (req_wdata), .resp_valid (resp_valid), .resp_status (resp_status), .resp_rdata (resp_rdata)
    );

    fbc_cfg_cdc u_cdc (
        .test_enable (1'b0), .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
        .req_valid (req_valid), .req_ready (req_ready), .req_write (req_write), .req_addr (req_addr),
        .req_wdata (req_wdata), .resp_valid (resp_valid), .resp_status (resp_status), .resp_rdata (resp_rdata),
        .core_clk (core_clk), .core_rst_n (core_rst_n), .core_ready (core_ready),
        .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_status (reg_status), .reg_rdata (reg_rdata)
    );

    fbc_regs u_regs (
        .clk (core_clk), .rst_n (core_rst_n), .test_enable (1'b0),
        .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_status (reg_status), .reg_rdata (reg_rdata),
        .refresh_enable (refresh_enable), .refresh_once (refresh_once), .lms_enable (lms_enable),
        .tracker_enable (tracker_enable), .probe_level (probe_level), .probe_delay (probe_delay),
        .track_shift (track_shift), .lms_shift (lms_shift), .relay_gain (relay_gain), .gain_limit (gain_limit),
        .init_done (core_ready), .refresh_busy (1'b0), .parked (1'b0), .rx_down (1'b0), .tx_down (1'b1),
        .tx_drops (16'h1234), .passes (16'h0042), .pass_cycles (16'h2A00),
        .jac_wb (jac_wb), .jac_wb_subband (jac_wb_subband),
        .mem_req (mem_req), .mem_write (mem_write), .mem_sel (mem_sel), .mem_addr (mem_addr),
        .mem_wdata (mem_wdata), .mem_ack (mem_ack), .mem_rdata (mem_rdata)
    );

    int passed = 0;
    int failed = 0;
    int errors = 0;
    int mem_delay_max = 6;
    int mem_writes = 0;
    int once_pulses = 0;
    logic [63:0] memory [logic [14:0]];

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

    // memory owners: answer after a delay, taps are 32 bits wide
    always @(posedge core_clk) begin
        int countdown;
        mem_ack <= 1'b0;
        mem_rdata <= 64'd0;
        if (mem_req && !mem_ack) begin
            if (countdown == 0) countdown = $urandom_range(1, mem_delay_max);
            countdown--;
            if (countdown == 0) begin
                mem_ack <= 1'b1;
                if (mem_write) begin
                    memory[{mem_sel, mem_addr}] = (mem_sel >= 6 && mem_sel <= 9) ? {32'd0, mem_wdata[31:0]} : mem_wdata;
                    mem_writes++;
                end else begin
                    mem_rdata <= memory.exists({mem_sel, mem_addr}) ? memory[{mem_sel, mem_addr}] : 64'd0;
                end
            end
        end else begin
            countdown = 0;
        end
    end

    always @(posedge core_clk) if (refresh_once) once_pulses++;

    // port rules
    always @(posedge cfg_clk) begin
        if (!cfg_rst_n && (pkt_in_ready || pkt_out_valid)) fail("packet port active in reset");
    end

    // byte level driver and receiver
    task automatic send_byte(input logic [7:0] value);
        @(negedge cfg_clk);
        pkt_in_valid = 1'b1;
        pkt_in_data = value;
        while (!pkt_in_ready) @(negedge cfg_clk);
        @(posedge cfg_clk);
        #1;
        pkt_in_valid = 1'b0;
        repeat ($urandom_range(0, 2)) @(posedge cfg_clk);
    endtask

    task automatic receive_byte(output logic [7:0] value);
        int n;
        n = 0;
        @(negedge cfg_clk);
        pkt_out_ready = ($urandom_range(3) != 0);
        while (!(pkt_out_valid && pkt_out_ready) && n < 4000) begin
            @(negedge cfg_clk);
            pkt_out_ready = ($urandom_range(3) != 0);
            n++;
        end
        if (n >= 4000) fail("no response byte");
        if (pkt_in_ready) fail("pkt_in_ready high while a response is due");
        value = pkt_out_data;
        @(posedge cfg_clk);
        #1;
        pkt_out_ready = 1'b0;
    endtask

    task automatic write_word(input logic [15:0] addr, input logic [31:0] data, input logic [7:0] status);
        logic [7:0] code;
        logic [7:0] got;
        send_byte(8'h57);
        send_byte(addr[15:8]);
        send_byte(addr[7:0]);
        send_byte(data[31:24]);
        send_byte(data[23:16]);
        send_byte(data[15:8]);
        send_byte(data[7:0]);
        receive_byte(code);
        receive_byte(got);
        if (code != 8'h77 || got != status) fail($sformatf("write %h: got %h %h, expected 77 %h", addr, code, got, status));
    endtask

    task automatic read_word(input logic [15:0] addr, input logic [31:0] data, input logic [7:0] status);
        logic [7:0] bytes [6];
        send_byte(8'h52);
        send_byte(addr[15:8]);
        send_byte(addr[7:0]);
        for (int i = 0; i < 6; i++) receive_byte(bytes[i]);
        if (bytes[0] != 8'h72 || bytes[1] != status || {bytes[2], bytes[3], bytes[4], bytes[5]} != data)
            fail($sformatf("read %h: got %h %h %h%h%h%h, expected 72 %h %h", addr, bytes[0], bytes[1],
                bytes[2], bytes[3], bytes[4], bytes[5], status, data));
    endtask

    task automatic wait_up();
        int n;
        n = 0;
        while (!u_cdc.cfg_run && n < 2000) begin
            @(posedge cfg_clk);
            n++;
        end
    endtask

    initial begin
        #20ms;
        fail($sformatf("time-out: rst %0d state %0d in_ready %0d out_valid %0d cdc %0d", cfg_rst_n, u_pkt.state, pkt_in_ready, pkt_out_valid, u_cdc.cfg_state));
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    initial begin
        logic [7:0] code;
        logic [7:0] got;
        #45;
        cfg_pin_n = 1'b1;
        core_pin_n = 1'b1;

        // requests before the core is ready
        read_word(16'h0000, 32'd0, 8'h02);
        write_word(16'h0003, 32'd5, 8'h02);
        if (probe_level != 8'd8) fail("write reached the registers while the core was not ready");
        finish_case("core unavailable before init");

        repeat (20) @(posedge core_clk);
        core_ready = 1'b1;
        wait_up();
        read_word(16'h0000, 32'h4642_4331, 8'h00);
        read_word(16'h0001, 32'h0000_000D, 8'h00);
        read_word(16'h0003, 32'd8, 8'h00);
        read_word(16'h0004, 32'd2, 8'h00);
        read_word(16'h0005, 32'd6, 8'h00);
        read_word(16'h0006, 32'd8, 8'h00);
        read_word(16'h0007, 32'd64, 8'h00);
        read_word(16'h000B, 32'd200, 8'h00);
        read_word(16'h0002, 32'h0000_0011, 8'h00);
        read_word(16'h0008, 32'h1234, 8'h00);
        read_word(16'h0009, 32'h0042, 8'h00);
        read_word(16'h000A, 32'h2A00, 8'h00);
        finish_case("reset values");

        write_word(16'h0003, 32'hFFFF_FF21, 8'h00);
        write_word(16'h0007, 32'd99, 8'h00);
        write_word(16'h0001, 32'h0000_0006, 8'h00);
        read_word(16'h0003, 32'h21, 8'h00);
        read_word(16'h0007, 32'd99, 8'h00);
        read_word(16'h0001, 32'h0000_0004, 8'h00);
        if (once_pulses != 1) fail($sformatf("%0d refresh_once pulses", once_pulses));
        write_word(16'h0000, 32'd0, 8'h00);
        read_word(16'h0000, 32'h4642_4331, 8'h00);
        finish_case("register writes");

        mem_writes = 0;
        write_word(16'h000C, 32'd1, 8'h03);
        read_word(16'h0FFF, 32'd0, 8'h03);
        read_word(16'hB000, 32'd0, 8'h03);
        write_word(16'h1200, 32'd1, 8'h03);
        write_word(16'h3400, 32'd1, 8'h03);
        write_word(16'h6201, 32'd1, 8'h03);
        if (mem_writes != 0) fail("unmapped write reached a memory");
        finish_case("unmapped addresses");

        send_byte(8'h11);
        receive_byte(code);
        receive_byte(got);
        if (code != 8'h3F || got != 8'h01) fail("bad command response");
        read_word(16'h0000, 32'h4642_4331, 8'h00);
        finish_case("bad command");

        // memory windows
        write_word(16'h500A, 32'h1111_2222, 8'h00);
        if (mem_writes != 0) fail("half 0 write committed");
        write_word(16'h500B, 32'h3333_4444, 8'h00);
        if (memory[{4'd5, 11'd5}] != 64'h3333_4444_1111_2222) fail("weights word not committed as a pair");
        read_word(16'h500A, 32'h1111_2222, 8'h00);
        read_word(16'h500B, 32'h3333_4444, 8'h00);
        write_word(16'h71FE, 32'hABCD_0123, 8'h00);
        if (memory[{4'd7, 11'd255}] != 64'h0000_0000_ABCD_0123) fail("taps half 0 not committed at once");
        read_word(16'h71FE, 32'hABCD_0123, 8'h00);
        read_word(16'h71FF, 32'd0, 8'h00);
        write_word(16'hA1FE, 32'h5555_6666, 8'h00);
        write_word(16'hA1FF, 32'h7777_8888, 8'h00);
        read_word(16'hA1FF, 32'h7777_8888, 8'h00);
        finish_case("memory windows");

        // eigenbasis read consistency, subband 5 is word 40
        read_word(16'h3050, 32'd0, 8'h00);
        read_word(16'h0002, 32'h0000_0011, 8'h00);
        @(posedge core_clk);
        jac_wb <= 1'b1;
        jac_wb_subband <= 6'd6;
        @(posedge core_clk);
        jac_wb <= 1'b0;
        read_word(16'h0002, 32'h0000_0011, 8'h00);
        @(posedge core_clk);
        jac_wb <= 1'b1;
        jac_wb_subband <= 6'd5;
        @(posedge core_clk);
        jac_wb <= 1'b0;
        read_word(16'h0002, 32'h0000_0031, 8'h00);
        read_word(16'h4050, 32'd0, 8'h00);
        read_word(16'h0002, 32'h0000_0011, 8'h00);
        finish_case("eigenbasis torn flag");

        // core reset in the middle of a slow memory read
        mem_delay_max = 400;
        fork
            read_word(16'h1004, 32'd0, 8'h02);
            begin
                wait (mem_req);
                repeat (10) @(posedge core_clk);
                core_pin_n = 1'b0;
                core_ready = 1'b0;
                #50 core_pin_n = 1'b1;
                repeat (100) @(posedge core_clk);
                core_ready = 1'b1;
            end
        join
        mem_delay_max = 6;
        wait_up();
        read_word(16'h0003, 32'd8, 8'h00);
        finish_case("core reset during a request");

        // cfg reset in the middle of a request, then an access right after
        mem_delay_max = 300;
        fork
            begin
                send_byte(8'h57);
                send_byte(8'h00);
                send_byte(8'h03);
                send_byte(8'h00);
                send_byte(8'h00);
                send_byte(8'h00);
                send_byte(8'h2A);
            end
            begin
                wait (reg_req);
                #3 cfg_pin_n = 1'b0;
            end
        join
        pkt_in_valid = 1'b0;
        #200 cfg_pin_n = 1'b1;
        mem_delay_max = 6;
        write_word(16'h1008, 32'h0BAD_F00D, 8'h00);
        wait_up();
        read_word(16'h0003, 32'h2A, 8'h00);
        read_word(16'h1008, 32'd0, 8'h00);
        finish_case("cfg reset during a request");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
