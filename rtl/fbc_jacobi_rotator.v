// Jacobi rotator: one new complex entry per cycle, u - rnd16(c' u + g w), with
// g = conj(sigma) for column p and -sigma for column q. The product g w is
// formed from three real products, (sr - si) w_re, sr (w_im - w_re) and
// si (w_re + w_im), where g = sr - j si, so the sums of w come first in a stage
// of their own. Then the products, the sum and rounding, and the subtraction
// with saturation to 16 or 24 bits, four stages in all.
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
    output reg                out_valid,
    output reg  [7:0]         out_target,
    output reg  signed [23:0] out_re,
    output reg  signed [23:0] out_im
);

    // operand sums
    reg               p_valid;
    reg [7:0]         p_target;
    reg               p_first;
    reg               p_narrow;
    reg signed [23:0] p_self_re;
    reg signed [23:0] p_self_im;
    reg signed [23:0] p_other_re;
    reg signed [24:0] p_other_difference;
    reg signed [24:0] p_other_sum;
    reg signed [17:0] p_coefficient;
    reg signed [15:0] p_c_minus;
    reg signed [16:0] p_sigma_re;
    reg signed [16:0] p_sigma_im;

    wire signed [24:0] other_re_wide = {in_other_re[23], in_other_re};
    wire signed [24:0] other_im_wide = {in_other_im[23], in_other_im};
    wire signed [17:0] sigma_re_wide = {sigma_re[16], sigma_re};
    wire signed [17:0] sigma_im_wide = {sigma_im[16], sigma_im};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 1'b0;
            p_target <= 8'd0;
            p_first <= 1'b0;
            p_narrow <= 1'b0;
            p_self_re <= 24'sd0;
            p_self_im <= 24'sd0;
            p_other_re <= 24'sd0;
            p_other_difference <= 25'sd0;
            p_other_sum <= 25'sd0;
            p_coefficient <= 18'sd0;
            p_c_minus <= 16'sd0;
            p_sigma_re <= 17'sd0;
            p_sigma_im <= 17'sd0;
        end else begin
            p_valid <= in_valid;
            p_target <= in_target;
            p_first <= in_first;
            p_narrow <= in_narrow;
            p_self_re <= in_self_re;
            p_self_im <= in_self_im;
            p_other_re <= in_other_re;
            p_other_difference <= other_im_wide - other_re_wide;
            p_other_sum <= other_re_wide + other_im_wide;
            p_coefficient <= in_first ? (sigma_re_wide - sigma_im_wide) : (18'sd0 - sigma_re_wide - sigma_im_wide);
            p_c_minus <= c_minus[15:0];
            p_sigma_re <= sigma_re;
            p_sigma_im <= sigma_im;
        end
    end

    // c' = 1 - c is at most 1 - 1/sqrt(2), below 2^15 in Q.16, so 16 bits carry it
    wire               unused_c_minus = c_minus[16];

    // products
    reg               m_valid;
    reg [7:0]         m_target;
    reg               m_first;
    reg               m_narrow;
    reg signed [23:0] m_self_re;
    reg signed [23:0] m_self_im;
    reg signed [39:0] m_cu_re;
    reg signed [39:0] m_cu_im;
    reg signed [41:0] m_common;
    reg signed [41:0] m_difference;
    reg signed [41:0] m_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            m_target <= 8'd0;
            m_first <= 1'b0;
            m_narrow <= 1'b0;
            m_self_re <= 24'sd0;
            m_self_im <= 24'sd0;
            m_cu_re <= 40'sd0;
            m_cu_im <= 40'sd0;
            m_common <= 42'sd0;
            m_difference <= 42'sd0;
            m_sum <= 42'sd0;
        end else begin
            m_valid <= p_valid;
            m_target <= p_target;
            m_first <= p_first;
            m_narrow <= p_narrow;
            m_self_re <= p_self_re;
            m_self_im <= p_self_im;
            m_cu_re <= p_c_minus * p_self_re;
            m_cu_im <= p_c_minus * p_self_im;
            m_common <= p_coefficient * p_other_re;
            m_difference <= p_sigma_re * p_other_difference;
            m_sum <= p_sigma_im * p_other_sum;
        end
    end

    // sum and round
    reg               s_valid;
    reg [7:0]         s_target;
    reg               s_narrow;
    reg signed [23:0] s_self_re;
    reg signed [23:0] s_self_im;
    reg signed [28:0] s_step_re;
    reg signed [28:0] s_step_im;

    wire signed [44:0] cu_re = {{5{m_cu_re[39]}}, m_cu_re};
    wire signed [44:0] cu_im = {{5{m_cu_im[39]}}, m_cu_im};
    wire signed [44:0] common = {{3{m_common[41]}}, m_common};
    wire signed [44:0] difference = {{3{m_difference[41]}}, m_difference};
    wire signed [44:0] sum = {{3{m_sum[41]}}, m_sum};
    wire signed [44:0] half = 45'sd32768;
    wire signed [44:0] sum_re = cu_re + common + sum + half;
    wire signed [44:0] sum_im = m_first ? (cu_im + common + difference + half) : (cu_im + common - difference + half);
    wire               unused_fraction = |{sum_re[15:0], sum_im[15:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_valid <= 1'b0;
            s_target <= 8'd0;
            s_narrow <= 1'b0;
            s_self_re <= 24'sd0;
            s_self_im <= 24'sd0;
            s_step_re <= 29'sd0;
            s_step_im <= 29'sd0;
        end else begin
            s_valid <= m_valid;
            s_target <= m_target;
            s_narrow <= m_narrow;
            s_self_re <= m_self_re;
            s_self_im <= m_self_im;
            s_step_re <= sum_re[44:16];
            s_step_im <= sum_im[44:16];
        end
    end

    // subtract and saturate
    wire signed [29:0] new_re = {{6{s_self_re[23]}}, s_self_re} - {s_step_re[28], s_step_re};
    wire signed [29:0] new_im = {{6{s_self_im[23]}}, s_self_im} - {s_step_im[28], s_step_im};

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

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_target <= 8'd0;
            out_re <= 24'sd0;
            out_im <= 24'sd0;
        end else begin
            out_valid <= s_valid;
            out_target <= s_target;
            out_re <= saturate(new_re, s_narrow);
            out_im <= saturate(new_im, s_narrow);
        end
    end

endmodule
