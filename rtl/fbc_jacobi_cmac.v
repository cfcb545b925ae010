// Complex multiply-accumulate, 16 x 16 bits, either operand optionally conjugated
module fbc_jacobi_cmac (
    input  wire               clk,
    input  wire               rst_n,
    input  wire signed [15:0] x_re,
    input  wire signed [15:0] x_im,
    input  wire signed [15:0] y_re,
    input  wire signed [15:0] y_im,
    input  wire               conj_x,
    input  wire               conj_y,
    input  wire               first,
    output reg  signed [35:0] acc_re,
    output reg  signed [35:0] acc_im
);

    // products
    reg signed [31:0] p_rr;
    reg signed [31:0] p_ii;
    reg signed [31:0] p_ri;
    reg signed [31:0] p_ir;
    reg               p_conj_x;
    reg               p_conj_y;
    reg               p_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_rr <= 32'sd0;
            p_ii <= 32'sd0;
            p_ri <= 32'sd0;
            p_ir <= 32'sd0;
            p_conj_x <= 1'b0;
            p_conj_y <= 1'b0;
            p_first <= 1'b0;
        end else begin
            p_rr <= x_re * y_re;
            p_ii <= x_im * y_im;
            p_ri <= x_re * y_im;
            p_ir <= x_im * y_re;
            p_conj_x <= conj_x;
            p_conj_y <= conj_y;
            p_first <= first;
        end
    end

    // accumulate
    wire signed [35:0] rr = {{4{p_rr[31]}}, p_rr};
    wire signed [35:0] ii = {{4{p_ii[31]}}, p_ii};
    wire signed [35:0] ri = {{4{p_ri[31]}}, p_ri};
    wire signed [35:0] ir = {{4{p_ir[31]}}, p_ir};
    wire signed [35:0] term_re = (p_conj_x ^ p_conj_y) ? (rr + ii) : (rr - ii);
    wire signed [35:0] term_ri = p_conj_y ? (36'sd0 - ri) : ri;
    wire signed [35:0] term_ir = p_conj_x ? (36'sd0 - ir) : ir;
    wire signed [35:0] base_re = p_first ? 36'sd0 : acc_re;
    wire signed [35:0] base_im = p_first ? 36'sd0 : acc_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_re <= 36'sd0;
            acc_im <= 36'sd0;
        end else begin
            acc_re <= base_re + term_re;
            acc_im <= base_im + term_ri + term_ir;
        end
    end

endmodule
