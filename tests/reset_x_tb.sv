// Four-state reset check: every control output is known after reset
`timescale 1ns/1ps
module reset_x_tb;

    logic core_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic core_rst_n;
    logic rx_rst_n;
    logic tx_rst_n;
    logic cfg_rst_n;

    logic         rxs_ready;
    logic         txs_valid;
    logic         txs_sof;
    logic [5:0]   txs_subband;
    logic [127:0] txs_data;
    logic         pkt_in_ready;
    logic         pkt_out_valid;
    logic [7:0]   pkt_out_data;
    logic         sup_stop_ack;
    logic [7:0]   rf_gain;
    logic         rf_gain_valid;
    logic [7:0]   scan_out;

    int errors = 0;
    int checks = 0;

    always #4.255 core_clk = ~core_clk;
    always #8.138 rx_clk = ~rx_clk;
    always #8.138 tx_clk = ~tx_clk;
    always #20.0 cfg_clk = ~cfg_clk;

    jijiga_fbc dut (
        .core_clk      (core_clk),
        .rx_clk        (rx_clk),
        .tx_clk        (tx_clk),
        .cfg_clk       (cfg_clk),
        .core_rst_n    (core_rst_n),
        .rx_rst_n      (rx_rst_n),
        .tx_rst_n      (tx_rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .rxs_valid     (1'b0),
        .rxs_ready     (rxs_ready),
        .rxs_sof       (1'b0),
        .rxs_subband   (6'd0),
        .rxs_data      (112'd0),
        .txs_valid     (txs_valid),
        .txs_ready     (1'b1),
        .txs_sof       (txs_sof),
        .txs_subband   (txs_subband),
        .txs_data      (txs_data),
        .pkt_in_valid  (1'b0),
        .pkt_in_ready  (pkt_in_ready),
        .pkt_in_data   (8'd0),
        .pkt_out_valid (pkt_out_valid),
        .pkt_out_ready (1'b1),
        .pkt_out_data  (pkt_out_data),
        .sup_stop_req  (1'b0),
        .sup_stop_ack  (sup_stop_ack),
        .rf_gain       (rf_gain),
        .rf_gain_valid (rf_gain_valid),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // the caller pads unused bits with zeros
    task automatic check_known(string name, logic [127:0] value);
        checks++;
        if ($isunknown(value)) begin
            errors++;
            $display("unknown after reset: %s = %h", name, value);
        end
    endtask

    // +hold_reset=NAME leaves that reset pin inactive from the start, the
    // bad input on which this check must fail
    initial begin
        string held;
        if (!$value$plusargs("hold_reset=%s", held)) held = "";
        if (held != "") $display("reset pin %s held inactive", held);
        core_rst_n = (held == "core") ? 1'b1 : 1'b0;
        rx_rst_n = (held == "rx") ? 1'b1 : 1'b0;
        tx_rst_n = (held == "tx") ? 1'b1 : 1'b0;
        cfg_rst_n = (held == "cfg") ? 1'b1 : 1'b0;
        #200;
        core_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        cfg_rst_n = 1'b1;

        // a few cycles of each clock after release, then every 100 ns for 20 us
        // scan_out is left out: in the layout netlist it is the last flop of
        // a chain, which in function mode holds data (SRAM read words).
        #500;
        repeat (200) begin
            check_known("rxs_ready", {{120{1'b0}}, rxs_ready});
            check_known("txs_valid", {{120{1'b0}}, txs_valid});
            check_known("pkt_in_ready", {{120{1'b0}}, pkt_in_ready});
            check_known("pkt_out_valid", {{120{1'b0}}, pkt_out_valid});
            check_known("sup_stop_ack", {{120{1'b0}}, sup_stop_ack});
            check_known("rf_gain_valid", {{120{1'b0}}, rf_gain_valid});
            if (txs_valid === 1'b1) begin
                check_known("txs_sof", {{120{1'b0}}, txs_sof});
                check_known("txs_subband", {{120{1'b0}}, txs_subband});
            end
            if (pkt_out_valid === 1'b1) check_known("pkt_out_data", {{120{1'b0}}, pkt_out_data});
            if (rf_gain_valid === 1'b1) check_known("rf_gain", {{120{1'b0}}, rf_gain});
            #100;
        end
        $display("%0d passed, %0d failed", checks - errors, errors);
        $finish;
    end

endmodule
