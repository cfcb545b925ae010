// Unit testbench of the Jacobi angle unit against the model's pivots
`timescale 1ns / 1ps

module angle_tb;

    localparam int CASES = 4000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.255 clk = ~clk;

    logic               in_valid = 1'b0;
    logic [3:0]         in_tag = 4'd0;
    logic signed [23:0] in_a = '0;
    logic signed [23:0] in_d = '0;
    logic signed [23:0] in_b_re = '0;
    logic signed [23:0] in_b_im = '0;
    logic               delta_valid;
    logic [3:0]         delta_tag;
    logic signed [29:0] delta;
    logic               coef_valid;
    logic [3:0]         coef_tag;
    logic signed [16:0] c_minus;
    logic signed [16:0] sigma_re;
    logic signed [16:0] sigma_im;

    fbc_jacobi_angle dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (in_valid),
        .in_tag      (in_tag),
        .in_a        (in_a),
        .in_d        (in_d),
        .in_b_re     (in_b_re),
        .in_b_im     (in_b_im),
        .delta_valid (delta_valid),
        .delta_tag   (delta_tag),
        .delta       (delta),
        .coef_valid  (coef_valid),
        .coef_tag    (coef_tag),
        .c_minus     (c_minus),
        .sigma_re    (sigma_re),
        .sigma_im    (sigma_im)
    );

    // a, d, b_re, b_im, delta, c', sigma_re, sigma_im
    logic [187:0] cases [0:CASES-1];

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

    function automatic logic signed [23:0] field24(input logic [187:0] word, input int position);
        return word[187 - 24 * position -: 24];
    endfunction

    // One pivot is open at a time. Every output is sampled at the falling
    // edge, so a pulse seen at edge n + k belongs to cycle t + k of a pivot
    // driven at edge n.
    int                 cycle = 0;
    int                 issued = -1;
    int                 issue_cycle = -100;
    int                 next_issue = 4;
    int                 coefs_seen = -1;
    bit                 hold_ok = 1'b1;
    logic signed [16:0] held_c_minus;
    logic signed [16:0] held_sigma_re;
    logic signed [16:0] held_sigma_im;
    logic [3:0]         held_tag;
    bit                 done = 1'b0;
    int                 long_gaps = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            logic [187:0] word;
            logic signed [29:0] expect_delta;
            logic signed [16:0] expect_c_minus;
            logic signed [16:0] expect_sigma_re;
            logic signed [16:0] expect_sigma_im;
            bit delta_due;
            bit coef_due;

            cycle++;
            delta_due = (issued >= 0) && (cycle == issue_cycle + 7);
            coef_due = (issued >= 0) && (cycle == issue_cycle + 10);
            if (issued >= 0)
                word = cases[issued];
            expect_delta = word[91:60];
            expect_c_minus = word[56:40];
            expect_sigma_re = word[36:20];
            expect_sigma_im = word[16:0];

            if (delta_valid !== delta_due)
                check(1'b0, $sformatf("cycle %0d delta_valid %b, pivot %0d read at %0d", cycle, delta_valid, issued, issue_cycle));
            if (coef_valid !== coef_due)
                check(1'b0, $sformatf("cycle %0d coef_valid %b, pivot %0d read at %0d", cycle, coef_valid, issued, issue_cycle));

            if (delta_due)
                check(delta_valid === 1'b1 && delta === expect_delta && delta_tag === issued[3:0],
                      $sformatf("pivot %0d delta %0d tag %0d, expected %0d", issued, delta, delta_tag, expect_delta));

            if (coef_due) begin
                if (coefs_seen >= 0)
                    check(hold_ok, $sformatf("pivot %0d coefficients held", coefs_seen));
                check(coef_valid === 1'b1 && c_minus === expect_c_minus && sigma_re === expect_sigma_re
                      && sigma_im === expect_sigma_im && coef_tag === issued[3:0],
                      $sformatf("pivot %0d c' %0d sigma %0d %0d tag %0d, expected %0d %0d %0d",
                                issued, c_minus, sigma_re, sigma_im, coef_tag,
                                expect_c_minus, expect_sigma_re, expect_sigma_im));
                coefs_seen = issued;
                hold_ok = 1'b1;
                held_c_minus = c_minus;
                held_sigma_re = sigma_re;
                held_sigma_im = sigma_im;
                held_tag = coef_tag;
            end else if (coefs_seen >= 0) begin
                if (c_minus !== held_c_minus || sigma_re !== held_sigma_re || sigma_im !== held_sigma_im
                    || coef_tag !== held_tag)
                    hold_ok = 1'b0;
            end

            // drive the next pivot, or garbage
            if (cycle == next_issue && issued + 1 < CASES) begin
                issued++;
                issue_cycle = cycle;
                word = cases[issued];
                in_valid <= 1'b1;
                in_tag <= issued[3:0];
                in_a <= field24(word, 0);
                in_d <= field24(word, 1);
                in_b_re <= field24(word, 2);
                in_b_im <= field24(word, 3);
                if ($urandom_range(0, 9) == 0) begin
                    next_issue = cycle + 12 + $urandom_range(1, 8);
                    long_gaps++;
                end else begin
                    next_issue = cycle + 12;
                end
            end else begin
                in_valid <= 1'b0;
                in_tag <= $urandom;
                in_a <= $urandom;
                in_d <= $urandom;
                in_b_re <= $urandom;
                in_b_im <= $urandom;
                if (issued + 1 == CASES && cycle > issue_cycle + 24)
                    done = 1'b1;
            end
        end
    end

    initial begin
        $readmemh("tests/cases/jacobi_angle.hex", cases);
        if (cases[CASES - 1] === 188'bx) begin
            $display("cases file short or missing");
            $display("0 passed, 1 failed");
            $finish;
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        wait (done);
        check(hold_ok, $sformatf("pivot %0d coefficients held", coefs_seen));
        check(coefs_seen == CASES - 1, $sformatf("%0d of %0d pivots gave coefficients", coefs_seen + 1, CASES));
        $display("pivots %0d, gaps above 12 cycles %0d", issued + 1, long_gaps);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
