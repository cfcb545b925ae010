// Jacobi rotator: one new complex entry per cycle, u - rnd16(c' u + g w), with
// g = conj(sigma) for column p and -sigma for column q. The product g w is
// formed from three real products, (sr - si) w_re, sr (w_im - w_re) and
// si (w_re + w_im), where g = sr - j si. The operands and the sums of w are
// registered in the fetch cycle and the products in the next; in the cycle
// after that the new entry, saturated to 16 or 24 bits, is on the outputs
// for the register file to take at its end.
module fbc_jacobi_rotator (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               in_valid,
    input  wire [7:0]         in_target,
    input  wire               in_first,
    input  wire               in_narrow,
    input  wire signed [23:0] in_self_re,
    input  wire signed [23:0] in_self_im,
    input  wire signed [23:0] in_other_re,
    input  wire signed [23:0] in_other_im,
    input  wire signed [16:0] c_minus,
    input  wire signed [16:0] sigma_re,
    input  wire signed [16:0] sigma_im,
    output wire               out_valid,
    output wire [7:0]         out_target,
    output wire signed [23:0] out_re,
    output wire signed [23:0] out_im
);

    // operand sums
    // The real part of g, sigma_re for column p and -sigma_re for column q,
    // is formed once and feeds both the common coefficient and the
    // difference product, so the imaginary part is one sum for both columns.
    // |sigma_re| stays below 2^16, so the negation fits the 17 bits.
    reg               p_valid;
    reg [7:0]         p_target;
    reg               p_narrow;
    reg signed [23:0] p_self_re;
    reg signed [23:0] p_self_im;
    reg signed [23:0] p_other_re;
    reg signed [24:0] p_other_difference;
    reg signed [24:0] p_other_sum;
    reg signed [17:0] p_coefficient;
    reg        [14:0] p_c_minus;
    reg signed [16:0] p_sigma_re;
    reg signed [16:0] p_sigma_im;

    wire signed [24:0] other_re_wide = {in_other_re[23], in_other_re};
    wire signed [24:0] other_im_wide = {in_other_im[23], in_other_im};
    wire signed [16:0] sigma_re_signed = in_first ? sigma_re : (17'sd0 - sigma_re);
    wire signed [17:0] sigma_re_wide = {sigma_re_signed[16], sigma_re_signed};
    wire signed [17:0] sigma_im_wide = {sigma_im[16], sigma_im};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 1'b0;
            p_target <= 8'd0;
            p_narrow <= 1'b0;
            p_self_re <= 24'sd0;
            p_self_im <= 24'sd0;
            p_other_re <= 24'sd0;
            p_other_difference <= 25'sd0;
            p_other_sum <= 25'sd0;
            p_coefficient <= 18'sd0;
            p_c_minus <= 15'd0;
            p_sigma_re <= 17'sd0;
            p_sigma_im <= 17'sd0;
        end else begin
            p_valid <= in_valid;
            p_target <= in_target;
            p_narrow <= in_narrow;
            p_self_re <= in_self_re;
            p_self_im <= in_self_im;
            p_other_re <= in_other_re;
            p_other_difference <= other_im_wide - other_re_wide;
            p_other_sum <= other_re_wide + other_im_wide;
            p_coefficient <= sigma_re_wide - sigma_im_wide;
            p_c_minus <= c_minus[14:0];
            p_sigma_re <= sigma_re_signed;
            p_sigma_im <= sigma_im;
        end
    end

    // c' = 1 - c is at most 1 - 1/sqrt(2), 19,196 in Q.16, so 15 bits carry it
    wire               unused_c_minus = |c_minus[16:15];

    // products
    reg               m_valid;
    reg [7:0]         m_target;
    reg               m_narrow;
    reg signed [23:0] m_self_re;
    reg signed [23:0] m_self_im;
    reg signed [38:0] m_cu_re;
    reg signed [38:0] m_cu_im;
    reg signed [40:0] m_common;
    reg signed [40:0] m_difference;
    reg signed [40:0] m_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            m_target <= 8'd0;
            m_narrow <= 1'b0;
            m_self_re <= 24'sd0;
            m_self_im <= 24'sd0;
            m_cu_re <= 39'sd0;
            m_cu_im <= 39'sd0;
            m_common <= 41'sd0;
            m_difference <= 41'sd0;
            m_sum <= 41'sd0;
        end else begin
            m_valid <= p_valid;
            m_target <= p_target;
            m_narrow <= p_narrow;
            m_self_re <= p_self_re;
            m_self_im <= p_self_im;
            m_cu_re <= $signed({1'b0, p_c_minus}) * p_self_re;
            m_cu_im <= $signed({1'b0, p_c_minus}) * p_self_im;
            m_common <= p_coefficient * p_other_re;
            m_difference <= p_sigma_re * p_other_difference;
            m_sum <= p_sigma_im * p_other_sum;
        end
    end

    // new entry
    // The rounding and the subtraction are one sum: for an integer P,
    // u - floor((P + 2^15) / 2^16) = floor((2^16 u - P + 2^15 - 1) / 2^16).
    wire signed [45:0] cu_re = {{7{m_cu_re[38]}}, m_cu_re};
    wire signed [45:0] cu_im = {{7{m_cu_im[38]}}, m_cu_im};
    wire signed [45:0] common = {{5{m_common[40]}}, m_common};
    wire signed [45:0] difference = {{5{m_difference[40]}}, m_difference};
    wire signed [45:0] sum = {{5{m_sum[40]}}, m_sum};
    wire signed [45:0] self_re = {{6{m_self_re[23]}}, m_self_re, 16'd0};
    wire signed [45:0] self_im = {{6{m_self_im[23]}}, m_self_im, 16'd0};
    wire signed [45:0] bias = 46'sd32767;
    wire signed [45:0] total_re = self_re - cu_re - common - sum + bias;
    wire signed [45:0] total_im = self_im - cu_im - common - difference + bias;
    wire signed [29:0] new_re = total_re[45:16];
    wire signed [29:0] new_im = total_im[45:16];
    wire               unused_fraction = |{total_re[15:0], total_im[15:0]};

    function signed [23:0] saturate;
        input signed [29:0] value;
        input               narrow;
        begin
            if (narrow) begin
                if (value > 30'sd32767)
                    saturate = 24'sd32767;
                else if (value < -30'sd32768)
                    saturate = -24'sd32768;
                else
                    saturate = value[23:0];
            end else begin
                if (value > 30'sd8388607)
                    saturate = 24'sd8388607;
                else if (value < -30'sd8388608)
                    saturate = -24'sd8388608;
                else
                    saturate = value[23:0];
            end
        end
    endfunction

    assign out_valid = m_valid;
    assign out_target = m_target;
    assign out_re = saturate(new_re, m_narrow);
    assign out_im = saturate(new_im, m_narrow);

endmodule
