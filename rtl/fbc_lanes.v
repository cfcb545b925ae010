// Complex multiply-accumulate lanes of the datapath.
// Each lane loads one operand pair per cycle from the spatial unit or the
// canceller and forms a*b or a*conj(b) from three real products instead of
// four. The operand register takes the factor sums that the three-product
// form needs, stage 1 the 17x16 products, stage 2 the complex result and
// stage 3 the accumulator. Accumulator 1 exists only on the spatial lane at
// three lanes, the one lane that keeps two sums.
module fbc_lanes #(
    parameter integer LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_enable,

    input  wire [LANES-1:0]      op_load,
    input  wire [LANES-1:0]      op_source,
    input  wire [LANES-1:0]      op_conj,
    input  wire [LANES-1:0]      op_clear,
    // only the lane with a second accumulator reads its select
    // verilator lint_off UNUSEDSIGNAL
    input  wire [LANES-1:0]      op_acc_select,
    // verilator lint_on UNUSEDSIGNAL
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

            // operand registers, with the factor sums of the three-product form
            // a*b:       re = br (ar + ai) - ai (br + bi), im = br (ar + ai) - ar (br - bi)
            // a*conj(b): re = br (ar + ai) - ai (br - bi), im = br (ar + ai) - ar (br + bi)
            // so conjugation only swaps the two sums of b
            wire [31:0] next_a;
            wire [31:0] next_b;
            wire [16:0] wide_ar;
            wire [16:0] wide_ai;
            wire [16:0] wide_br;
            wire [16:0] wide_bi;
            wire [16:0] b_plus;
            wire [16:0] b_minus;

            assign next_a = op_source[lane] ? canceller_a[32*lane +: 32] : spatial_a[32*lane +: 32];
            assign next_b = op_source[lane] ? canceller_b[32*lane +: 32] : spatial_b[32*lane +: 32];
            assign wide_ar = {next_a[15], next_a[15:0]};
            assign wide_ai = {next_a[31], next_a[31:16]};
            assign wide_br = {next_b[15], next_b[15:0]};
            assign wide_bi = {next_b[31], next_b[31:16]};
            assign b_plus = wide_br + wide_bi;
            assign b_minus = wide_br - wide_bi;

            reg               op_valid;
            reg               op_clear_q;
            reg signed [15:0] a_re;
            reg signed [15:0] a_im;
            reg signed [15:0] b_re;
            reg signed [16:0] a_sum;
            reg signed [16:0] b_second;
            reg signed [16:0] b_third;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    op_valid <= 1'b0;
                    op_clear_q <= 1'b0;
                    a_re <= 16'sd0;
                    a_im <= 16'sd0;
                    b_re <= 16'sd0;
                    a_sum <= 17'sd0;
                    b_second <= 17'sd0;
                    b_third <= 17'sd0;
                end else begin
                    op_valid <= op_load[lane];
                    op_clear_q <= op_clear[lane];
                    a_re <= next_a[15:0];
                    a_im <= next_a[31:16];
                    b_re <= next_b[15:0];
                    a_sum <= wide_ar + wide_ai;
                    if (op_conj[lane]) begin
                        b_second <= b_minus;
                        b_third <= b_plus;
                    end else begin
                        b_second <= b_plus;
                        b_third <= b_minus;
                    end
                end
            end

            // stage 1: the three real products
            reg               s1_valid;
            reg               s1_clear;
            reg signed [32:0] product_first;
            reg signed [32:0] product_second;
            reg signed [32:0] product_third;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s1_valid <= 1'b0;
                    s1_clear <= 1'b0;
                    product_first <= 33'sd0;
                    product_second <= 33'sd0;
                    product_third <= 33'sd0;
                end else begin
                    s1_valid <= op_valid;
                    s1_clear <= op_clear_q;
                    product_first <= a_sum * b_re;
                    product_second <= b_second * a_im;
                    product_third <= b_third * a_re;
                end
            end

            // stage 2: complex product; its parts fit 33 bits, so the sums wrap there
            reg        s2_valid;
            reg        s2_clear;
            reg [32:0] s2_re;
            reg [32:0] s2_im;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s2_valid <= 1'b0;
                    s2_clear <= 1'b0;
                    s2_re <= 33'd0;
                    s2_im <= 33'd0;
                end else begin
                    s2_valid <= s1_valid;
                    s2_clear <= s1_clear;
                    s2_re <= product_first - product_second;
                    s2_im <= product_first - product_third;
                end
            end

            // stage 3: accumulate; a sum of eight products stays below 2^34 in magnitude
            wire [34:0] term_re;
            wire [34:0] term_im;

            assign term_re = {{2{s2_re[32]}}, s2_re};
            assign term_im = {{2{s2_im[32]}}, s2_im};

            reg [34:0] sum0_re;
            reg [34:0] sum0_im;

            if ((LANES == 3) && (lane == 2)) begin : g_two_sums
                reg         op_acc;
                reg         s1_acc;
                reg         s2_acc;
                reg  [34:0] sum1_re;
                reg  [34:0] sum1_im;
                wire [34:0] base_re;
                wire [34:0] base_im;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        op_acc <= 1'b0;
                        s1_acc <= 1'b0;
                        s2_acc <= 1'b0;
                    end else begin
                        op_acc <= op_acc_select[lane];
                        s1_acc <= op_acc;
                        s2_acc <= s1_acc;
                    end
                end

                wire        sum0_clk;
                wire        sum1_clk;

                assign base_re = s2_clear ? 35'd0 : (s2_acc ? sum1_re : sum0_re);
                assign base_im = s2_clear ? 35'd0 : (s2_acc ? sum1_im : sum0_im);

                fbc_clock_gate u_sum0_gate (
                    .clk         (clk),
                    .enable      (s2_valid && !s2_acc),
                    .test_enable (test_enable),
                    .gated_clk   (sum0_clk)
                );

                fbc_clock_gate u_sum1_gate (
                    .clk         (clk),
                    .enable      (s2_valid && s2_acc),
                    .test_enable (test_enable),
                    .gated_clk   (sum1_clk)
                );

                always @(posedge sum0_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        sum0_re <= 35'd0;
                        sum0_im <= 35'd0;
                    end else begin
                        sum0_re <= base_re + term_re;
                        sum0_im <= base_im + term_im;
                    end
                end

                always @(posedge sum1_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        sum1_re <= 35'd0;
                        sum1_im <= 35'd0;
                    end else begin
                        sum1_re <= base_re + term_re;
                        sum1_im <= base_im + term_im;
                    end
                end

                assign acc1_re[36*lane +: 36] = {sum1_re[34], sum1_re};
                assign acc1_im[36*lane +: 36] = {sum1_im[34], sum1_im};
            end else begin : g_one_sum
                wire [34:0] base_re;
                wire [34:0] base_im;
                wire        sum0_clk;

                assign base_re = s2_clear ? 35'd0 : sum0_re;
                assign base_im = s2_clear ? 35'd0 : sum0_im;

                fbc_clock_gate u_sum0_gate (
                    .clk         (clk),
                    .enable      (s2_valid),
                    .test_enable (test_enable),
                    .gated_clk   (sum0_clk)
                );

                always @(posedge sum0_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        sum0_re <= 35'd0;
                        sum0_im <= 35'd0;
                    end else begin
                        sum0_re <= base_re + term_re;
                        sum0_im <= base_im + term_im;
                    end
                end

                assign acc1_re[36*lane +: 36] = 36'd0;
                assign acc1_im[36*lane +: 36] = 36'd0;
            end

            assign acc0_re[36*lane +: 36] = {sum0_re[34], sum0_re};
            assign acc0_im[36*lane +: 36] = {sum0_im[34], sum0_im};
        end
    endgenerate

endmodule
