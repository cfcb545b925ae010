// Jacobi angle unit: rotation coefficients for one pivot (a_pp, a_qq, a_pq).
// The pivot is normalized by a common shift, r = sqrt(x^2 + 4|b|^2) and
// h = 2 / (|x| + r) come from small tables, and c = 1 / sqrt(1 + |b|^2 h^2)
// is interpolated, so c^2 + |sigma|^2 = 1 holds whatever the table error.
// A new pivot can enter every cycle; the diagonal step leaves after 11 stages
// and the coefficients (c' = 1 - c and sigma, Q.16) after 18.
module fbc_jacobi_angle (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               in_valid,
    input  wire [3:0]         in_tag,
    input  wire signed [23:0] in_a,
    input  wire signed [23:0] in_d,
    input  wire signed [23:0] in_b_re,
    input  wire signed [23:0] in_b_im,
    output wire               delta_valid,
    output wire [3:0]         delta_tag,
    output wire signed [29:0] delta,
    output wire               coef_valid,
    output wire [3:0]         coef_tag,
    output wire signed [16:0] c_minus,
    output wire signed [16:0] sigma_re,
    output wire signed [16:0] sigma_im
);

    // table contents
    function [63:0] isqrt_floor;
        input [63:0] value;
        reg   [63:0] trial;
        integer      position;
        begin
            isqrt_floor = 64'd0;
            for (position = 31; position >= 0; position = position - 1) begin
                trial = isqrt_floor | (64'd1 << position);
                if (trial * trial <= value)
                    isqrt_floor = trial;
            end
        end
    endfunction

    function [63:0] sqrt_entry;
        input [31:0] index;
        reg   [63:0] value;
        begin
            value = {32'd0, index + 32'd1} << 15;
            sqrt_entry = isqrt_floor(value);
            if (sqrt_entry * sqrt_entry < value)
                sqrt_entry = sqrt_entry + 64'd1;
        end
    endfunction

    function [63:0] recip_entry;
        input [31:0] index;
        begin
            recip_entry = 64'd262144 / {32'd0, index + 32'd1};
        end
    endfunction

    function [63:0] cos_entry;
        input [31:0] index;
        begin
            cos_entry = isqrt_floor((64'd1 << 40) / {32'd0, index + 32'd64});
        end
    endfunction

    wire [12*128-1:0] sqrt_table;
    wire [12*128-1:0] recip_table;
    wire [18*65-1:0]  cos_table;

    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_tables
            if (entry >= 32) begin : g_sqrt
                wire [63:0] value = sqrt_entry(entry);
                wire        unused_high = |value[63:12];
                assign sqrt_table[12*entry +: 12] = value[11:0];
            end else begin : g_sqrt_empty
                assign sqrt_table[12*entry +: 12] = 12'd0;
            end
            if (entry >= 64) begin : g_recip
                wire [63:0] value = recip_entry(entry);
                wire        unused_high = |value[63:12];
                assign recip_table[12*entry +: 12] = value[11:0];
            end else begin : g_recip_empty
                assign recip_table[12*entry +: 12] = 12'd0;
            end
            if (entry <= 64) begin : g_cos
                wire [63:0] value = cos_entry(entry);
                wire        unused_high = |value[63:18];
                assign cos_table[18*entry +: 18] = value[17:0];
            end
        end
    endgenerate

    // stage 1: difference and magnitudes
    reg               s1_valid;
    reg [3:0]         s1_tag;
    reg [24:0]        s1_ax;
    reg [23:0]        s1_abs_re;
    reg [23:0]        s1_abs_im;
    reg signed [23:0] s1_b_re;
    reg signed [23:0] s1_b_im;
    reg               s1_negative;
    reg               s1_zero;

    wire signed [24:0] difference = {in_d[23], in_d} - {in_a[23], in_a};
    wire signed [24:0] reverse = {in_a[23], in_a} - {in_d[23], in_d};
    wire [24:0]        difference_abs = difference[24] ? reverse : difference;
    wire [23:0]        in_abs_re = in_b_re[23] ? (24'd0 - in_b_re) : in_b_re;
    wire [23:0]        in_abs_im = in_b_im[23] ? (24'd0 - in_b_im) : in_b_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_tag <= 4'd0;
            s1_ax <= 25'd0;
            s1_abs_re <= 24'd0;
            s1_abs_im <= 24'd0;
            s1_b_re <= 24'sd0;
            s1_b_im <= 24'sd0;
            s1_negative <= 1'b0;
            s1_zero <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            s1_tag <= in_tag;
            s1_ax <= difference_abs;
            s1_abs_re <= in_abs_re;
            s1_abs_im <= in_abs_im;
            s1_b_re <= in_b_re;
            s1_b_im <= in_b_im;
            s1_negative <= difference[24];
            s1_zero <= (in_b_re == 24'sd0) && (in_b_im == 24'sd0);
        end
    end

    // stage 2: common normalization shift
    reg               s2_valid;
    reg [3:0]         s2_tag;
    reg [24:0]        s2_ax;
    reg signed [23:0] s2_b_re;
    reg signed [23:0] s2_b_im;
    reg               s2_negative;
    reg               s2_zero;
    reg signed [5:0]  s2_shift;

    wire [24:0] mask = s1_ax | {1'b0, s1_abs_re} | {1'b0, s1_abs_im};
    reg  [4:0]  mask_top;
    integer     bit_index;

    always @(*) begin
        mask_top = 5'd0;
        for (bit_index = 0; bit_index < 25; bit_index = bit_index + 1) begin
            if (mask[bit_index])
                mask_top = bit_index[4:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_tag <= 4'd0;
            s2_ax <= 25'd0;
            s2_b_re <= 24'sd0;
            s2_b_im <= 24'sd0;
            s2_negative <= 1'b0;
            s2_zero <= 1'b0;
            s2_shift <= 6'sd0;
        end else begin
            s2_valid <= s1_valid;
            s2_tag <= s1_tag;
            s2_ax <= s1_ax;
            s2_b_re <= s1_b_re;
            s2_b_im <= s1_b_im;
            s2_negative <= s1_negative;
            s2_zero <= s1_zero;
            s2_shift <= $signed({1'b0, mask_top}) - 6'sd14;
        end
    end

    // stage 3: normalized x and b, 16 bits
    reg               s3_valid;
    reg [3:0]         s3_tag;
    reg [14:0]        s3_xn;
    reg signed [15:0] s3_br;
    reg signed [15:0] s3_bi;
    reg               s3_negative;
    reg               s3_identity;
    reg signed [5:0]  s3_shift;

    wire [4:0]          right_amount = s2_shift[5] ? 5'd0 : s2_shift[4:0];
    wire [4:0]          left_amount = s2_shift[5] ? (5'd0 - s2_shift[4:0]) : 5'd0;
    wire [39:0]         ax_wide = ({15'd0, s2_ax} << left_amount) >> right_amount;
    wire signed [39:0]  br_extended = {{16{s2_b_re[23]}}, s2_b_re};
    wire signed [39:0]  bi_extended = {{16{s2_b_im[23]}}, s2_b_im};
    wire signed [39:0]  br_wide = (br_extended <<< left_amount) >>> right_amount;
    wire signed [39:0]  bi_wide = (bi_extended <<< left_amount) >>> right_amount;
    wire                normalized_zero = (br_wide[15:0] == 16'd0) && (bi_wide[15:0] == 16'd0);
    wire                unused_wide = |{ax_wide[39:15], br_wide[39:16], bi_wide[39:16]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_tag <= 4'd0;
            s3_xn <= 15'd0;
            s3_br <= 16'sd0;
            s3_bi <= 16'sd0;
            s3_negative <= 1'b0;
            s3_identity <= 1'b0;
            s3_shift <= 6'sd0;
        end else begin
            s3_valid <= s2_valid;
            s3_tag <= s2_tag;
            s3_xn <= ax_wide[14:0];
            s3_br <= br_wide[15:0];
            s3_bi <= bi_wide[15:0];
            s3_negative <= s2_negative;
            s3_identity <= s2_zero || normalized_zero;
            s3_shift <= s2_shift;
        end
    end

    // stage 4: squares
    reg               s4_valid;
    reg [3:0]         s4_tag;
    reg [29:0]        s4_xx;
    reg [30:0]        s4_br2;
    reg [30:0]        s4_bi2;
    reg [14:0]        s4_xn;
    reg signed [15:0] s4_br;
    reg signed [15:0] s4_bi;
    reg               s4_negative;
    reg               s4_identity;
    reg signed [5:0]  s4_shift;

    wire signed [31:0] br_square = s3_br * s3_br;
    wire signed [31:0] bi_square = s3_bi * s3_bi;
    wire               unused_square = br_square[31] | bi_square[31];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_tag <= 4'd0;
            s4_xx <= 30'd0;
            s4_br2 <= 31'd0;
            s4_bi2 <= 31'd0;
            s4_xn <= 15'd0;
            s4_br <= 16'sd0;
            s4_bi <= 16'sd0;
            s4_negative <= 1'b0;
            s4_identity <= 1'b0;
            s4_shift <= 6'sd0;
        end else begin
            s4_valid <= s3_valid;
            s4_tag <= s3_tag;
            s4_xx <= s3_xn * s3_xn;
            s4_br2 <= br_square[30:0];
            s4_bi2 <= bi_square[30:0];
            s4_xn <= s3_xn;
            s4_br <= s3_br;
            s4_bi <= s3_bi;
            s4_negative <= s3_negative;
            s4_identity <= s3_identity;
            s4_shift <= s3_shift;
        end
    end

    // stage 5: |b|^2 and q = x^2 + 4|b|^2
    reg               s5_valid;
    reg [3:0]         s5_tag;
    reg [33:0]        s5_q;
    reg [31:0]        s5_qb;
    reg [14:0]        s5_xn;
    reg signed [15:0] s5_br;
    reg signed [15:0] s5_bi;
    reg               s5_negative;
    reg               s5_identity;
    reg signed [5:0]  s5_shift;

    wire [31:0] qb_sum = {1'b0, s4_br2} + {1'b0, s4_bi2};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s5_tag <= 4'd0;
            s5_q <= 34'd0;
            s5_qb <= 32'd0;
            s5_xn <= 15'd0;
            s5_br <= 16'sd0;
            s5_bi <= 16'sd0;
            s5_negative <= 1'b0;
            s5_identity <= 1'b0;
            s5_shift <= 6'sd0;
        end else begin
            s5_valid <= s4_valid;
            s5_tag <= s4_tag;
            s5_q <= {4'd0, s4_xx} + {qb_sum, 2'b00};
            s5_qb <= qb_sum;
            s5_xn <= s4_xn;
            s5_br <= s4_br;
            s5_bi <= s4_bi;
            s5_negative <= s4_negative;
            s5_identity <= s4_identity;
            s5_shift <= s4_shift;
        end
    end

    // stage 6: table index for the root, top 17 bits of |b|^2
    reg               s6_valid;
    reg [3:0]         s6_tag;
    reg [6:0]         s6_index;
    reg [2:0]         s6_root_shift;
    reg [16:0]        s6_qb_top;
    reg [3:0]         s6_qb_shift;
    reg [14:0]        s6_xn;
    reg signed [15:0] s6_br;
    reg signed [15:0] s6_bi;
    reg               s6_negative;
    reg               s6_identity;
    reg signed [5:0]  s6_shift;

    reg [5:0] q_top;
    reg [5:0] qb_length;
    integer   q_index;

    always @(*) begin
        q_top = 6'd0;
        qb_length = 6'd0;
        for (q_index = 0; q_index < 34; q_index = q_index + 1) begin
            if (s5_q[q_index])
                q_top = q_index[5:0];
        end
        for (q_index = 0; q_index < 32; q_index = q_index + 1) begin
            if (s5_qb[q_index])
                qb_length = q_index[5:0] + 6'd1;
        end
    end

    wire [5:0]  q_even = {q_top[5:1], 1'b0};
    wire [5:0]  q_index_shift = (q_even > 6'd5) ? (q_even - 6'd5) : 6'd0;
    wire [33:0] q_scaled = s5_q >> q_index_shift;
    wire [5:0]  qb_shift_full = (qb_length > 6'd17) ? (qb_length - 6'd17) : 6'd0;
    wire [31:0] qb_scaled = s5_qb >> qb_shift_full;
    wire [5:0]  half_exponent = {1'b0, q_even[5:1]};
    wire [5:0]  root_shift_full = (half_exponent > 6'd10) ? (half_exponent - 6'd10) : 6'd0;
    wire        unused_index = |{q_top[0], q_scaled[33:7], qb_scaled[31:17], root_shift_full[5:3]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid <= 1'b0;
            s6_tag <= 4'd0;
            s6_index <= 7'd0;
            s6_root_shift <= 3'd0;
            s6_qb_top <= 17'd0;
            s6_qb_shift <= 4'd0;
            s6_xn <= 15'd0;
            s6_br <= 16'sd0;
            s6_bi <= 16'sd0;
            s6_negative <= 1'b0;
            s6_identity <= 1'b0;
            s6_shift <= 6'sd0;
        end else begin
            s6_valid <= s5_valid;
            s6_tag <= s5_tag;
            s6_index <= q_scaled[6:0];
            s6_root_shift <= root_shift_full[2:0];
            s6_qb_top <= qb_scaled[16:0];
            s6_qb_shift <= qb_shift_full[3:0];
            s6_xn <= s5_xn;
            s6_br <= s5_br;
            s6_bi <= s5_bi;
            s6_negative <= s5_negative;
            s6_identity <= s5_identity;
            s6_shift <= s5_shift;
        end
    end

    // stage 7: u = |x| + r
    reg               s7_valid;
    reg [3:0]         s7_tag;
    reg [17:0]        s7_u;
    reg [16:0]        s7_qb_top;
    reg [3:0]         s7_qb_shift;
    reg signed [15:0] s7_br;
    reg signed [15:0] s7_bi;
    reg               s7_negative;
    reg               s7_identity;
    reg signed [5:0]  s7_shift;

    wire [11:0] root_entry = sqrt_table[12*s6_index +: 12];
    wire [17:0] root = {6'd0, root_entry} << s6_root_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_valid <= 1'b0;
            s7_tag <= 4'd0;
            s7_u <= 18'd0;
            s7_qb_top <= 17'd0;
            s7_qb_shift <= 4'd0;
            s7_br <= 16'sd0;
            s7_bi <= 16'sd0;
            s7_negative <= 1'b0;
            s7_identity <= 1'b0;
            s7_shift <= 6'sd0;
        end else begin
            s7_valid <= s6_valid;
            s7_tag <= s6_tag;
            s7_u <= {3'd0, s6_xn} + root;
            s7_qb_top <= s6_qb_top;
            s7_qb_shift <= s6_qb_shift;
            s7_br <= s6_br;
            s7_bi <= s6_bi;
            s7_negative <= s6_negative;
            s7_identity <= s6_identity;
            s7_shift <= s6_shift;
        end
    end

    // stage 8: exponent and table index of u
    reg               s8_valid;
    reg [3:0]         s8_tag;
    reg [4:0]         s8_exponent;
    reg [6:0]         s8_index;
    reg [16:0]        s8_qb_top;
    reg [3:0]         s8_qb_shift;
    reg signed [15:0] s8_br;
    reg signed [15:0] s8_bi;
    reg               s8_negative;
    reg               s8_identity;
    reg signed [5:0]  s8_shift;

    reg [4:0] u_top;
    integer   u_index;

    always @(*) begin
        u_top = 5'd14;
        for (u_index = 14; u_index < 18; u_index = u_index + 1) begin
            if (s7_u[u_index])
                u_top = u_index[4:0];
        end
    end

    wire [17:0] u_scaled = s7_u >> (u_top - 5'd6);
    wire        unused_u = |u_scaled[17:7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_valid <= 1'b0;
            s8_tag <= 4'd0;
            s8_exponent <= 5'd14;
            s8_index <= 7'd64;
            s8_qb_top <= 17'd0;
            s8_qb_shift <= 4'd0;
            s8_br <= 16'sd0;
            s8_bi <= 16'sd0;
            s8_negative <= 1'b0;
            s8_identity <= 1'b0;
            s8_shift <= 6'sd0;
        end else begin
            s8_valid <= s7_valid;
            s8_tag <= s7_tag;
            s8_exponent <= u_top;
            s8_index <= u_scaled[6:0];
            s8_qb_top <= s7_qb_top;
            s8_qb_shift <= s7_qb_shift;
            s8_br <= s7_br;
            s8_bi <= s7_bi;
            s8_negative <= s7_negative;
            s8_identity <= s7_identity;
            s8_shift <= s7_shift;
        end
    end

    // stage 9: h = 2 / u
    reg               s9_valid;
    reg [3:0]         s9_tag;
    reg [11:0]        s9_h;
    reg [4:0]         s9_exponent;
    reg [16:0]        s9_qb_top;
    reg [3:0]         s9_qb_shift;
    reg signed [15:0] s9_br;
    reg signed [15:0] s9_bi;
    reg               s9_negative;
    reg               s9_identity;
    reg signed [5:0]  s9_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s9_valid <= 1'b0;
            s9_tag <= 4'd0;
            s9_h <= 12'd0;
            s9_exponent <= 5'd14;
            s9_qb_top <= 17'd0;
            s9_qb_shift <= 4'd0;
            s9_br <= 16'sd0;
            s9_bi <= 16'sd0;
            s9_negative <= 1'b0;
            s9_identity <= 1'b0;
            s9_shift <= 6'sd0;
        end else begin
            s9_valid <= s8_valid;
            s9_tag <= s8_tag;
            s9_h <= recip_table[12*s8_index +: 12];
            s9_exponent <= s8_exponent;
            s9_qb_top <= s8_qb_top;
            s9_qb_shift <= s8_qb_shift;
            s9_br <= s8_br;
            s9_bi <= s8_bi;
            s9_negative <= s8_negative;
            s9_identity <= s8_identity;
            s9_shift <= s8_shift;
        end
    end

    // stage 10: h^2 and |b|^2 h
    reg               s10_valid;
    reg [3:0]         s10_tag;
    reg [23:0]        s10_hh;
    reg [28:0]        s10_dp;
    reg [11:0]        s10_h;
    reg [4:0]         s10_exponent;
    reg [16:0]        s10_qb_top;
    reg [3:0]         s10_qb_shift;
    reg signed [15:0] s10_br;
    reg signed [15:0] s10_bi;
    reg               s10_negative;
    reg               s10_identity;
    reg signed [5:0]  s10_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s10_valid <= 1'b0;
            s10_tag <= 4'd0;
            s10_hh <= 24'd0;
            s10_dp <= 29'd0;
            s10_h <= 12'd0;
            s10_exponent <= 5'd14;
            s10_qb_top <= 17'd0;
            s10_qb_shift <= 4'd0;
            s10_br <= 16'sd0;
            s10_bi <= 16'sd0;
            s10_negative <= 1'b0;
            s10_identity <= 1'b0;
            s10_shift <= 6'sd0;
        end else begin
            s10_valid <= s9_valid;
            s10_tag <= s9_tag;
            s10_hh <= s9_h * s9_h;
            s10_dp <= s9_qb_top * s9_h;
            s10_h <= s9_h;
            s10_exponent <= s9_exponent;
            s10_qb_top <= s9_qb_top;
            s10_qb_shift <= s9_qb_shift;
            s10_br <= s9_br;
            s10_bi <= s9_bi;
            s10_negative <= s9_negative;
            s10_identity <= s9_identity;
            s10_shift <= s9_shift;
        end
    end

    // stage 11: |b|^2 h^2 and the diagonal step
    reg               s11_valid;
    reg [3:0]         s11_tag;
    reg [33:0]        s11_tp;
    reg signed [29:0] s11_delta;
    reg [11:0]        s11_h;
    reg [4:0]         s11_exponent;
    reg [3:0]         s11_qb_shift;
    reg signed [15:0] s11_br;
    reg signed [15:0] s11_bi;
    reg               s11_negative;
    reg               s11_identity;

    wire signed [7:0] delta_shift = 8'sd11 + $signed({3'd0, s10_exponent}) - $signed({{2{s10_shift[5]}}, s10_shift}) - $signed({4'd0, s10_qb_shift});
    wire [28:0]       delta_magnitude = (delta_shift > 8'sd28) ? 29'd0 : (s10_dp >> delta_shift[4:0]);
    wire signed [29:0] delta_signed = s10_negative ? (30'sd0 - $signed({1'b0, delta_magnitude})) : $signed({1'b0, delta_magnitude});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s11_valid <= 1'b0;
            s11_tag <= 4'd0;
            s11_tp <= 34'd0;
            s11_delta <= 30'sd0;
            s11_h <= 12'd0;
            s11_exponent <= 5'd14;
            s11_qb_shift <= 4'd0;
            s11_br <= 16'sd0;
            s11_bi <= 16'sd0;
            s11_negative <= 1'b0;
            s11_identity <= 1'b0;
        end else begin
            s11_valid <= s10_valid;
            s11_tag <= s10_tag;
            s11_tp <= s10_qb_top * s10_hh[23:7];
            s11_delta <= s10_identity ? 30'sd0 : delta_signed;
            s11_h <= s10_h;
            s11_exponent <= s10_exponent;
            s11_qb_shift <= s10_qb_shift;
            s11_br <= s10_br;
            s11_bi <= s10_bi;
            s11_negative <= s10_negative;
            s11_identity <= s10_identity;
        end
    end

    assign delta_valid = s11_valid;
    assign delta_tag = s11_tag;
    assign delta = s11_delta;

    // stage 12: t^2 in Q.18
    reg               s12_valid;
    reg [3:0]         s12_tag;
    reg [18:0]        s12_t2;
    reg [11:0]        s12_h;
    reg [4:0]         s12_exponent;
    reg signed [15:0] s12_br;
    reg signed [15:0] s12_bi;
    reg               s12_negative;
    reg               s12_identity;

    wire [5:0]  t2_shift = {s11_exponent, 1'b0} - 6'd3 - {2'd0, s11_qb_shift};
    wire        unused_hh = |s10_hh[6:0];
    wire [33:0] t2_full = s11_tp >> t2_shift;
    wire [18:0] t2_clamped = (t2_full > 34'd262144) ? 19'd262144 : t2_full[18:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s12_valid <= 1'b0;
            s12_tag <= 4'd0;
            s12_t2 <= 19'd0;
            s12_h <= 12'd0;
            s12_exponent <= 5'd14;
            s12_br <= 16'sd0;
            s12_bi <= 16'sd0;
            s12_negative <= 1'b0;
            s12_identity <= 1'b0;
        end else begin
            s12_valid <= s11_valid;
            s12_tag <= s11_tag;
            s12_t2 <= t2_clamped;
            s12_h <= s11_h;
            s12_exponent <= s11_exponent;
            s12_br <= s11_br;
            s12_bi <= s11_bi;
            s12_negative <= s11_negative;
            s12_identity <= s11_identity;
        end
    end

    // stage 13: cosine table pair
    reg               s13_valid;
    reg [3:0]         s13_tag;
    reg [17:0]        s13_low;
    reg [17:0]        s13_high;
    reg [11:0]        s13_fraction;
    reg [11:0]        s13_h;
    reg [4:0]         s13_exponent;
    reg signed [15:0] s13_br;
    reg signed [15:0] s13_bi;
    reg               s13_negative;
    reg               s13_identity;

    wire [6:0] cos_index = s12_t2[18:12];
    wire [6:0] cos_next = (cos_index == 7'd64) ? 7'd64 : (cos_index + 7'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s13_valid <= 1'b0;
            s13_tag <= 4'd0;
            s13_low <= 18'd0;
            s13_high <= 18'd0;
            s13_fraction <= 12'd0;
            s13_h <= 12'd0;
            s13_exponent <= 5'd14;
            s13_br <= 16'sd0;
            s13_bi <= 16'sd0;
            s13_negative <= 1'b0;
            s13_identity <= 1'b0;
        end else begin
            s13_valid <= s12_valid;
            s13_tag <= s12_tag;
            s13_low <= cos_table[18*cos_index +: 18];
            s13_high <= cos_table[18*cos_next +: 18];
            s13_fraction <= s12_t2[11:0];
            s13_h <= s12_h;
            s13_exponent <= s12_exponent;
            s13_br <= s12_br;
            s13_bi <= s12_bi;
            s13_negative <= s12_negative;
            s13_identity <= s12_identity;
        end
    end

    // stage 14: interpolation product
    reg               s14_valid;
    reg [3:0]         s14_tag;
    reg [17:0]        s14_low;
    reg signed [31:0] s14_product;
    reg [11:0]        s14_h;
    reg [4:0]         s14_exponent;
    reg signed [15:0] s14_br;
    reg signed [15:0] s14_bi;
    reg               s14_negative;
    reg               s14_identity;

    wire signed [18:0] cos_step = $signed({1'b0, s13_high}) - $signed({1'b0, s13_low});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s14_valid <= 1'b0;
            s14_tag <= 4'd0;
            s14_low <= 18'd0;
            s14_product <= 32'sd0;
            s14_h <= 12'd0;
            s14_exponent <= 5'd14;
            s14_br <= 16'sd0;
            s14_bi <= 16'sd0;
            s14_negative <= 1'b0;
            s14_identity <= 1'b0;
        end else begin
            s14_valid <= s13_valid;
            s14_tag <= s13_tag;
            s14_low <= s13_low;
            s14_product <= cos_step * $signed({1'b0, s13_fraction});
            s14_h <= s13_h;
            s14_exponent <= s13_exponent;
            s14_br <= s13_br;
            s14_bi <= s13_bi;
            s14_negative <= s13_negative;
            s14_identity <= s13_identity;
        end
    end

    // stage 15: c in Q.17
    reg               s15_valid;
    reg [3:0]         s15_tag;
    reg [17:0]        s15_c;
    reg [11:0]        s15_h;
    reg [4:0]         s15_exponent;
    reg signed [15:0] s15_br;
    reg signed [15:0] s15_bi;
    reg               s15_negative;
    reg               s15_identity;

    wire signed [31:0] cos_correction = s14_product >>> 12;
    wire signed [31:0] cos_sum = $signed({14'd0, s14_low}) + cos_correction;
    wire               unused_cos = |cos_sum[31:18];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s15_valid <= 1'b0;
            s15_tag <= 4'd0;
            s15_c <= 18'd0;
            s15_h <= 12'd0;
            s15_exponent <= 5'd14;
            s15_br <= 16'sd0;
            s15_bi <= 16'sd0;
            s15_negative <= 1'b0;
            s15_identity <= 1'b0;
        end else begin
            s15_valid <= s14_valid;
            s15_tag <= s14_tag;
            s15_c <= cos_sum[17:0];
            s15_h <= s14_h;
            s15_exponent <= s14_exponent;
            s15_br <= s14_br;
            s15_bi <= s14_bi;
            s15_negative <= s14_negative;
            s15_identity <= s14_identity;
        end
    end

    // stage 16: c' and h c
    reg               s16_valid;
    reg [3:0]         s16_tag;
    reg [16:0]        s16_c_minus;
    reg [17:0]        s16_hc;
    reg [4:0]         s16_exponent;
    reg signed [15:0] s16_br;
    reg signed [15:0] s16_bi;
    reg               s16_negative;
    reg               s16_identity;

    wire [18:0] c_complement = 19'd131073 - {1'b0, s15_c};
    wire [29:0] hc_full = s15_h * s15_c;
    wire        unused_complement = |{c_complement[18], c_complement[0], hc_full[11:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s16_valid <= 1'b0;
            s16_tag <= 4'd0;
            s16_c_minus <= 17'd0;
            s16_hc <= 18'd0;
            s16_exponent <= 5'd14;
            s16_br <= 16'sd0;
            s16_bi <= 16'sd0;
            s16_negative <= 1'b0;
            s16_identity <= 1'b0;
        end else begin
            s16_valid <= s15_valid;
            s16_tag <= s15_tag;
            s16_c_minus <= c_complement[17:1];
            s16_hc <= hc_full[29:12];
            s16_exponent <= s15_exponent;
            s16_br <= s15_br;
            s16_bi <= s15_bi;
            s16_negative <= s15_negative;
            s16_identity <= s15_identity;
        end
    end

    // stage 17: b h c
    reg               s17_valid;
    reg [3:0]         s17_tag;
    reg signed [34:0] s17_sigma_re;
    reg signed [34:0] s17_sigma_im;
    reg [16:0]        s17_c_minus;
    reg [4:0]         s17_exponent;
    reg               s17_negative;
    reg               s17_identity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s17_valid <= 1'b0;
            s17_tag <= 4'd0;
            s17_sigma_re <= 35'sd0;
            s17_sigma_im <= 35'sd0;
            s17_c_minus <= 17'd0;
            s17_exponent <= 5'd14;
            s17_negative <= 1'b0;
            s17_identity <= 1'b0;
        end else begin
            s17_valid <= s16_valid;
            s17_tag <= s16_tag;
            s17_sigma_re <= s16_br * $signed({1'b0, s16_hc});
            s17_sigma_im <= s16_bi * $signed({1'b0, s16_hc});
            s17_c_minus <= s16_c_minus;
            s17_exponent <= s16_exponent;
            s17_negative <= s16_negative;
            s17_identity <= s16_identity;
        end
    end

    // stage 18: rounded, signed coefficients
    reg               s18_valid;
    reg [3:0]         s18_tag;
    reg signed [16:0] s18_c_minus;
    reg signed [16:0] s18_sigma_re;
    reg signed [16:0] s18_sigma_im;

    wire signed [34:0] sigma_half = $signed(35'd1 << (s17_exponent - 5'd1));
    wire signed [34:0] sigma_re_rounded = (s17_sigma_re + sigma_half) >>> s17_exponent;
    wire signed [34:0] sigma_im_rounded = (s17_sigma_im + sigma_half) >>> s17_exponent;
    wire signed [34:0] sigma_re_signed = s17_negative ? (35'sd0 - sigma_re_rounded) : sigma_re_rounded;
    wire signed [34:0] sigma_im_signed = s17_negative ? (35'sd0 - sigma_im_rounded) : sigma_im_rounded;
    wire               unused_sigma = |{sigma_re_signed[34:17], sigma_im_signed[34:17]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s18_valid <= 1'b0;
            s18_tag <= 4'd0;
            s18_c_minus <= 17'sd0;
            s18_sigma_re <= 17'sd0;
            s18_sigma_im <= 17'sd0;
        end else begin
            s18_valid <= s17_valid;
            s18_tag <= s17_tag;
            s18_c_minus <= s17_identity ? 17'sd0 : $signed(s17_c_minus);
            s18_sigma_re <= s17_identity ? 17'sd0 : sigma_re_signed[16:0];
            s18_sigma_im <= s17_identity ? 17'sd0 : sigma_im_signed[16:0];
        end
    end

    assign coef_valid = s18_valid;
    assign coef_tag = s18_tag;
    assign c_minus = s18_c_minus;
    assign sigma_re = s18_sigma_re;
    assign sigma_im = s18_sigma_im;

endmodule
