// Complex multiply-accumulate of x = a + jb and y = c + jd on three real
// products, k1 = c (a + b), ka = a s_a and kb = b s_b. The caller forms the
// sums one stage ahead: s_a = d - c and s_b = c + d for x y, swapped for
// x conj(y), which single_conj then marks. negate_im takes the imaginary
// part negated, so conj(x) y and conj(x) conj(y) follow from the two, and
// negate_re the real part. A sum starts from start_re and start_im, which the
// caller gives in the cycle after first, so its rounding constant costs no
// adder of its own.
module fbc_jacobi_cmac (
    input  wire               clk,
    input  wire               rst_n,
    input  wire signed [15:0] x_re,
    input  wire signed [15:0] x_im,
    input  wire signed [16:0] x_sum,
    input  wire signed [15:0] y_re,
    input  wire signed [16:0] sum_a,
    input  wire signed [16:0] sum_b,
    input  wire               single_conj,
    input  wire               negate_im,
    input  wire               negate_re,
    input  wire               first,
    input  wire signed [35:0] start_re,
    input  wire signed [35:0] start_im,
    output reg  signed [35:0] acc_re,
    output reg  signed [35:0] acc_im
);

    // products
    reg signed [32:0] p_common;
    reg signed [32:0] p_a;
    reg signed [32:0] p_b;
    reg               p_single_conj;
    reg               p_negate_im;
    reg               p_negate_re;
    reg               p_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_common <= 33'sd0;
            p_a <= 33'sd0;
            p_b <= 33'sd0;
            p_single_conj <= 1'b0;
            p_negate_im <= 1'b0;
            p_negate_re <= 1'b0;
            p_first <= 1'b0;
        end else begin
            p_common <= y_re * x_sum;
            p_a <= x_re * sum_a;
            p_b <= x_im * sum_b;
            p_single_conj <= single_conj;
            p_negate_im <= negate_im;
            p_negate_re <= negate_re;
            p_first <= first;
        end
    end

    // Accumulate, each part as one sum of three words and two carries. A
    // subtracted word goes in inverted with a carry of one.
    wire               subtract_b = p_negate_re ^ !p_single_conj;
    wire               subtract_a = p_negate_im ^ p_single_conj;
    wire signed [35:0] common = {{3{p_common[32]}}, p_common};
    wire signed [35:0] common_re = common ^ {36{p_negate_re}};
    wire signed [35:0] common_im = common ^ {36{p_negate_im}};
    wire signed [35:0] term_b = {{3{p_b[32]}}, p_b} ^ {36{subtract_b}};
    wire signed [35:0] term_a = {{3{p_a[32]}}, p_a} ^ {36{subtract_a}};
    wire signed [35:0] base_re = p_first ? start_re : acc_re;
    wire signed [35:0] base_im = p_first ? start_im : acc_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_re <= 36'sd0;
            acc_im <= 36'sd0;
        end else begin
            acc_re <= base_re + common_re + term_b + {35'd0, p_negate_re} + {35'd0, subtract_b};
            acc_im <= base_im + common_im + term_a + {35'd0, p_negate_im} + {35'd0, subtract_a};
        end
    end

endmodule
