// Exhaustive check of the transform's block normalization of B against the model
`timescale 1ns / 1ps

module normalize_tb;

    fbc_jacobi_transform dut (
        .clk          (1'b0),
        .rst_n        (1'b0),
        .test_enable  (1'b0),
        .g_load_valid (1'b0),
        .g_load_row   (2'd0),
        .g_load_data  (128'd0),
        .v_read       (),
        .v_read_side  (),
        .v_read_word  (),
        .v_stream_rx  (64'd0),
        .v_stream_tx  (64'd0),
        .load_valid   (1'b0),
        .load_side    (1'b0),
        .load_word    (3'd0),
        .load_data    (64'd0),
        .load_corrected (),
        .start        (1'b0),
        .correct_side (1'b0),
        .correct_pair (3'd0),
        .busy         (),
        .g_released   (),
        .finished     (),
        .rx_ready     (),
        .next_diag    (),
        .next_off     ()
    );

    // model: rounding right shift saturated to 16 bits, or a plain left shift
    function automatic int expected(int value, int amount);
        int rounded;
        if (amount > 0) begin
            rounded = (value + (1 << (amount - 1))) >>> amount;
            if (rounded > 32767)
                rounded = 32767;
            if (rounded < -32768)
                rounded = -32768;
            return rounded;
        end
        return value <<< (-amount);
    endfunction

    int passed = 0;
    int failed = 0;

    // Every value whose magnitude bits stay within the mask that selects the
    // amount: bit 16 for +2, bit 15 for +1, bit 14 - k for -k, bit 10 for -4.
    initial begin
        int top;
        int got;
        for (int amount = -4; amount <= 2; amount++) begin
            top = (amount > 0) ? 14 + amount : ((amount == -4) ? 10 : 14 + amount);
            for (int value = -(1 << (top + 1)); value < (1 << (top + 1)); value++) begin
                got = dut.normalize_b(value[17:0], amount[3:0]);
                if (got == expected(value, amount)) begin
                    passed++;
                end else begin
                    failed++;
                    if (failed <= 10)
                        $display("FAIL amount %0d value %0d: %0d, expected %0d", amount, value, got,
                                 expected(value, amount));
                end
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
