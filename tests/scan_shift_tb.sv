// Scan shift through every chain of a layout netlist
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 256;
    localparam int REPORTED = 5;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic rx_rst_n = 1'b0;
    logic tx_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic test_mode = 1'b1;
    logic scan_en = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;

    wire               rxs_ready;
    wire               txs_valid;
    wire               txs_sof;
    wire [5:0]         txs_subband;
    wire [127:0]       txs_data;
    wire               pkt_in_ready;
    wire               pkt_out_valid;
    wire [7:0]         pkt_out_data;
    wire               sup_stop_ack;
    wire [7:0]         rf_gain;
    wire               rf_gain_valid;
    wire [CHAINS-1:0]  scan_out;

    int length [CHAINS];
    bit inverted [CHAINS];
    bit sent [CHAINS][];
    int checked [CHAINS];
    int mismatches [CHAINS];
    int unknown_early [CHAINS];
    logic [31:0] state [CHAINS];

    always #20 core_clk = ~core_clk;

    // In test mode every domain runs on core_clk, so the other clock pins
    // stay low.
    jijiga_fbc dut (
        .core_clk      (core_clk),
        .rx_clk        (1'b0),
        .tx_clk        (1'b0),
        .cfg_clk       (1'b0),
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
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // xorshift32, one state per chain
    function automatic logic [31:0] next_state(logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    initial begin
        int cycles;
        int seed;
        int failed;
        logic expected;

        // chain lengths traced from the netlist
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int flag;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("no length for chain %0d", chain);
                $display("0 passed, %0d failed", CHAINS);
                $finish;
            end
            flag = 0;
            void'($value$plusargs($sformatf("inverted%0d=%%d", chain), flag));
            inverted[chain] = flag != 0;
            if (length[chain] > cycles) cycles = length[chain];
        end
        cycles += MARGIN;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            sent[chain] = new[cycles];
            state[chain] = 32'h9e37_79b9 * (seed * CHAINS + chain + 1);
        end

        // Reset through the pins, then hold every reset inactive. In test
        // mode the reset synchronizers pass the pins straight through. The
        // clock runs in capture for the first cycles of the reset, so that
        // the stop handshake's registers, which clear synchronously, and
        // their synchronizers, which have no reset, are known before the
        // shift starts.
        repeat (4) @(negedge core_clk);
        scan_en = 1'b1;
        @(negedge core_clk);
        {core_rst_n, rx_rst_n, tx_rst_n, cfg_rst_n} = 4'b1111;
        repeat (2) @(negedge core_clk);

        // Shift. The value seen on scan_out before the edge of cycle t left
        // scan_in in cycle t - length.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= REPORTED)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                    end
                end else if ($isunknown(scan_out[chain])) begin
                    unknown_early[chain]++;
                    if (unknown_early[chain] <= REPORTED)
                        $display("chain %0d cycle %0d: scan_out unknown before the first shifted bit", chain, cycle);
                end
                state[chain] = next_state(state[chain]);
                sent[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && unknown_early[chain] == 0) begin
                $display("chain %0d: length %0d, %0d bits checked, PASS", chain, length[chain], checked[chain]);
            end else begin
                failed++;
                $display("chain %0d: length %0d, %0d bits checked, %0d wrong, %0d unknown early, FAIL",
                         chain, length[chain], checked[chain], mismatches[chain], unknown_early[chain]);
            end
        end
        $display("%0d passed, %0d failed", CHAINS - failed, failed);
        $finish;
    end

endmodule
