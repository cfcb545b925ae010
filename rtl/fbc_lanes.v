// Complex multiply-accumulate lanes of the datapath.
// Each lane loads one operand pair per cycle from the spatial unit or the
// canceller, forms a*b or a*conj(b) in three stages (16x8 partial products,
// complex sum, accumulate) and keeps two accumulators. The schedule decides
// when a sum is started, which accumulator takes it and when it is read.
module fbc_lanes #(
    parameter integer LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire [LANES-1:0]      op_load,
    input  wire [LANES-1:0]      op_source,
    input  wire [LANES-1:0]      op_conj,
    input  wire [LANES-1:0]      op_clear,
    input  wire [LANES-1:0]      op_acc_select,
    input  wire [32*LANES-1:0]   spatial_a,
    input  wire [32*LANES-1:0]   spatial_b,
    input  wire [32*LANES-1:0]   canceller_a,
    input  wire [32*LANES-1:0]   canceller_b,

    output wire [36*LANES-1:0]   acc0_re,
    output wire [36*LANES-1:0]   acc0_im,
    output wire [36*LANES-1:0]   acc1_re,
    output wire [36*LANES-1:0]   acc1_im
);

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

            // operand registers
            reg        op_valid;
            reg        op_conj_q;
            reg        op_clear_q;
            reg        op_acc_q;
            reg [15:0] a_re;
            reg [15:0] a_im;
            reg [15:0] b_re;
            reg [15:0] b_im;

            wire [31:0] next_a;
            wire [31:0] next_b;

            assign next_a = op_source[lane] ? canceller_a[32*lane +: 32] : spatial_a[32*lane +: 32];
            assign next_b = op_source[lane] ? canceller_b[32*lane +: 32] : spatial_b[32*lane +: 32];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    op_valid <= 1'b0;
                    op_conj_q <= 1'b0;
                    op_clear_q <= 1'b0;
                    op_acc_q <= 1'b0;
                    a_re <= 16'd0;
                    a_im <= 16'd0;
                    b_re <= 16'd0;
                    b_im <= 16'd0;
                end else begin
                    op_valid <= op_load[lane];
                    op_conj_q <= op_conj[lane];
                    op_clear_q <= op_clear[lane];
                    op_acc_q <= op_acc_select[lane];
                    a_re <= next_a[15:0];
                    a_im <= next_a[31:16];
                    b_re <= next_b[15:0];
                    b_im <= next_b[31:16];
                end
            end

            // stage 1: partial products, b split into a signed high byte and an unsigned low byte
            reg               s1_valid;
            reg               s1_conj;
            reg               s1_clear;
            reg               s1_acc;
            reg signed [24:0] rr_lo;
            reg signed [23:0] rr_hi;
            reg signed [24:0] ii_lo;
            reg signed [23:0] ii_hi;
            reg signed [24:0] ri_lo;
            reg signed [23:0] ri_hi;
            reg signed [24:0] ir_lo;
            reg signed [23:0] ir_hi;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s1_valid <= 1'b0;
                    s1_conj <= 1'b0;
                    s1_clear <= 1'b0;
                    s1_acc <= 1'b0;
                    rr_lo <= 25'sd0;
                    rr_hi <= 24'sd0;
                    ii_lo <= 25'sd0;
                    ii_hi <= 24'sd0;
                    ri_lo <= 25'sd0;
                    ri_hi <= 24'sd0;
                    ir_lo <= 25'sd0;
                    ir_hi <= 24'sd0;
                end else begin
                    s1_valid <= op_valid;
                    s1_conj <= op_conj_q;
                    s1_clear <= op_clear_q;
                    s1_acc <= op_acc_q;
                    rr_lo <= $signed(a_re) * $signed({1'b0, b_re[7:0]});
                    rr_hi <= $signed(a_re) * $signed(b_re[15:8]);
                    ii_lo <= $signed(a_im) * $signed({1'b0, b_im[7:0]});
                    ii_hi <= $signed(a_im) * $signed(b_im[15:8]);
                    ri_lo <= $signed(a_re) * $signed({1'b0, b_im[7:0]});
                    ri_hi <= $signed(a_re) * $signed(b_im[15:8]);
                    ir_lo <= $signed(a_im) * $signed({1'b0, b_re[7:0]});
                    ir_hi <= $signed(a_im) * $signed(b_re[15:8]);
                end
            end

            // stage 2: complex product, a*b or a*conj(b)
            wire signed [32:0] prod_rr;
            wire signed [32:0] prod_ii;
            wire signed [32:0] prod_ri;
            wire signed [32:0] prod_ir;

            assign prod_rr = $signed({rr_hi[23], rr_hi, 8'd0}) + $signed({{8{rr_lo[24]}}, rr_lo});
            assign prod_ii = $signed({ii_hi[23], ii_hi, 8'd0}) + $signed({{8{ii_lo[24]}}, ii_lo});
            assign prod_ri = $signed({ri_hi[23], ri_hi, 8'd0}) + $signed({{8{ri_lo[24]}}, ri_lo});
            assign prod_ir = $signed({ir_hi[23], ir_hi, 8'd0}) + $signed({{8{ir_lo[24]}}, ir_lo});

            reg               s2_valid;
            reg               s2_clear;
            reg               s2_acc;
            reg signed [32:0] s2_re;
            reg signed [32:0] s2_im;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s2_valid <= 1'b0;
                    s2_clear <= 1'b0;
                    s2_acc <= 1'b0;
                    s2_re <= 33'sd0;
                    s2_im <= 33'sd0;
                end else begin
                    s2_valid <= s1_valid;
                    s2_clear <= s1_clear;
                    s2_acc <= s1_acc;
                    if (s1_conj) begin
                        s2_re <= prod_rr + prod_ii;
                        s2_im <= prod_ir - prod_ri;
                    end else begin
                        s2_re <= prod_rr - prod_ii;
                        s2_im <= prod_ri + prod_ir;
                    end
                end
            end

            // stage 3: accumulate
            reg signed [35:0] sum0_re;
            reg signed [35:0] sum0_im;
            reg signed [35:0] sum1_re;
            reg signed [35:0] sum1_im;

            wire signed [35:0] base_re;
            wire signed [35:0] base_im;

            assign base_re = s2_clear ? 36'sd0 : (s2_acc ? sum1_re : sum0_re);
            assign base_im = s2_clear ? 36'sd0 : (s2_acc ? sum1_im : sum0_im);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum0_re <= 36'sd0;
                    sum0_im <= 36'sd0;
                    sum1_re <= 36'sd0;
                    sum1_im <= 36'sd0;
                end else if (s2_valid) begin
                    if (s2_acc) begin
                        sum1_re <= base_re + {{3{s2_re[32]}}, s2_re};
                        sum1_im <= base_im + {{3{s2_im[32]}}, s2_im};
                    end else begin
                        sum0_re <= base_re + {{3{s2_re[32]}}, s2_re};
                        sum0_im <= base_im + {{3{s2_im[32]}}, s2_im};
                    end
                end
            end

            assign acc0_re[36*lane +: 36] = sum0_re;
            assign acc0_im[36*lane +: 36] = sum0_im;
            assign acc1_re[36*lane +: 36] = sum1_re;
            assign acc1_im[36*lane +: 36] = sum1_im;
        end
    endgenerate

endmodule
