// Jacobi rotator: one new complex entry per cycle, u - rnd16(c' u + g w), with
// g = conj(sigma) for column p and -sigma for column q. Products are registered,
// then summed and rounded, then subtracted and saturated to 16 or 24 bits.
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

    // products
    reg               m_valid;
    reg [7:0]         m_target;
    reg               m_first;
    reg               m_narrow;
    reg signed [23:0] m_self_re;
    reg signed [23:0] m_self_im;
    reg signed [40:0] m_cu_re;
    reg signed [40:0] m_cu_im;
    reg signed [40:0] m_srw_re;
    reg signed [40:0] m_srw_im;
    reg signed [40:0] m_siw_im;
    reg signed [40:0] m_siw_re;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            m_target <= 8'd0;
            m_first <= 1'b0;
            m_narrow <= 1'b0;
            m_self_re <= 24'sd0;
            m_self_im <= 24'sd0;
            m_cu_re <= 41'sd0;
            m_cu_im <= 41'sd0;
            m_srw_re <= 41'sd0;
            m_srw_im <= 41'sd0;
            m_siw_im <= 41'sd0;
            m_siw_re <= 41'sd0;
        end else begin
            m_valid <= in_valid;
            m_target <= in_target;
            m_first <= in_first;
            m_narrow <= in_narrow;
            m_self_re <= in_self_re;
            m_self_im <= in_self_im;
            m_cu_re <= c_minus * in_self_re;
            m_cu_im <= c_minus * in_self_im;
            m_srw_re <= sigma_re * in_other_re;
            m_srw_im <= sigma_re * in_other_im;
            m_siw_im <= sigma_im * in_other_im;
            m_siw_re <= sigma_im * in_other_re;
        end
    end

    // sum and round
    reg               s_valid;
    reg [7:0]         s_target;
    reg               s_narrow;
    reg signed [23:0] s_self_re;
    reg signed [23:0] s_self_im;
    reg signed [26:0] s_step_re;
    reg signed [26:0] s_step_im;

    wire signed [42:0] cu_re = {{2{m_cu_re[40]}}, m_cu_re};
    wire signed [42:0] cu_im = {{2{m_cu_im[40]}}, m_cu_im};
    wire signed [42:0] srw_re = {{2{m_srw_re[40]}}, m_srw_re};
    wire signed [42:0] srw_im = {{2{m_srw_im[40]}}, m_srw_im};
    wire signed [42:0] siw_im = {{2{m_siw_im[40]}}, m_siw_im};
    wire signed [42:0] siw_re = {{2{m_siw_re[40]}}, m_siw_re};
    wire signed [42:0] half = 43'sd32768;
    wire signed [42:0] sum_re = m_first ? (cu_re + srw_re + siw_im + half) : (cu_re - srw_re + siw_im + half);
    wire signed [42:0] sum_im = m_first ? (cu_im + srw_im - siw_re + half) : (cu_im - srw_im - siw_re + half);
    wire               unused_fraction = |{sum_re[15:0], sum_im[15:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_valid <= 1'b0;
            s_target <= 8'd0;
            s_narrow <= 1'b0;
            s_self_re <= 24'sd0;
            s_self_im <= 24'sd0;
            s_step_re <= 27'sd0;
            s_step_im <= 27'sd0;
        end else begin
            s_valid <= m_valid;
            s_target <= m_target;
            s_narrow <= m_narrow;
            s_self_re <= m_self_re;
            s_self_im <= m_self_im;
            s_step_re <= sum_re[42:16];
            s_step_im <= sum_im[42:16];
        end
    end

    // subtract and saturate
    wire signed [27:0] new_re = {{4{s_self_re[23]}}, s_self_re} - {s_step_re[26], s_step_re};
    wire signed [27:0] new_im = {{4{s_self_im[23]}}, s_self_im} - {s_step_im[26], s_step_im};

    function signed [23:0] saturate;
        input signed [27:0] value;
        input               narrow;
        begin
            if (narrow) begin
                if (value > 28'sd32767)
                    saturate = 24'sd32767;
                else if (value < -28'sd32768)
                    saturate = -24'sd32768;
                else
                    saturate = value[23:0];
            end else begin
                if (value > 28'sd8388607)
                    saturate = 24'sd8388607;
                else if (value < -28'sd8388608)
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
