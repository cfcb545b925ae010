// Jacobi angle unit: rotation coefficients for one pivot (a_pp, a_qq, a_pq).
// The pivot is normalized by a common shift, r = sqrt(x^2 + 4|b|^2) and
// h = 2 / (|x| + r) come from small tables, and c = 1 / sqrt(1 + |b|^2 h^2)
// is interpolated, so c^2 + |sigma|^2 = 1 holds whatever the table error.
// The inputs are taken in the in_valid cycle t only. The diagonal step comes
// out at t+7 and the coefficients at t+10, where they stay until the next
// pivot replaces them. Pivots come at least 12 cycles apart, so every value
// has one register, and two shared multipliers take their operands from
// registers loaded one step ahead.
module fbc_jacobi_angle (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               in_valid,
    input  wire [3:0]         in_tag,
    input  wire signed [23:0] in_a,
    input  wire signed [23:0] in_d,
    input  wire signed [23:0] in_b_re,
    input  wire signed [23:0] in_b_im,
    output reg                delta_valid,
    output reg  [3:0]         delta_tag,
    output reg  signed [29:0] delta,
    output reg                coef_valid,
    output reg  [3:0]         coef_tag,
    output reg  signed [16:0] c_minus,
    output reg  signed [16:0] sigma_re,
    output reg  signed [16:0] sigma_im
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

    // The reciprocal table is read with the leading one of u dropped, and
    // h^2 / 2^7 sits beside it, so t^2 needs only one product after h.
    // The cosine table gives the entry less 2^17, in [-38391, 0], and its
    // step to the next one, which is 0 at the last entry.
    wire [12*128-1:0] sqrt_table;
    wire [12*64-1:0]  recip_table;
    wire [17*64-1:0]  recip_square_table;
    wire [17*128-1:0] cos_table;
    wire [11*128-1:0] cos_step_table;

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
                wire [63:0] square = value * value;
                wire        unused_high = |{value[63:12], square[63:24], square[6:0]};
                assign recip_table[12*(entry-64) +: 12] = value[11:0];
                assign recip_square_table[17*(entry-64) +: 17] = square[23:7];
            end
            if (entry < 64) begin : g_cos
                wire [63:0] value = cos_entry(entry);
                wire [63:0] next = cos_entry(entry + 1);
                wire [63:0] change = next - value;
                wire [63:0] offset = value - 64'd131072;
                wire        unused_high = |{offset[63:17], change[63:11]};
                assign cos_table[17*entry +: 17] = offset[16:0];
                assign cos_step_table[11*entry +: 11] = change[10:0];
            end else if (entry == 64) begin : g_cos_last
                wire [63:0] offset = cos_entry(entry) - 64'd131072;
                wire        unused_high = |offset[63:17];
                assign cos_table[17*entry +: 17] = offset[16:0];
                assign cos_step_table[11*entry +: 11] = 11'd0;
            end else begin : g_cos_empty
                assign cos_table[17*entry +: 17] = 17'd0;
                assign cos_step_table[11*entry +: 11] = 11'd0;
            end
        end
    endgenerate

    // step tracking, bit n set in cycle t+n
    reg [9:1]  step;
    reg [3:0]  tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 9'd0;
            tag <= 4'd0;
        end else begin
            step <= {step[8:1], in_valid};
            if (in_valid)
                tag <= in_tag;
        end
    end

    // cycle t: difference and magnitudes
    wire signed [24:0] difference = {in_d[23], in_d} - {in_a[23], in_a};
    wire signed [24:0] reverse = {in_a[23], in_a} - {in_d[23], in_d};
    wire [24:0]        difference_abs = difference[24] ? reverse : difference;
    wire [23:0]        abs_re = in_b_re[23] ? (24'd0 - in_b_re) : in_b_re;
    wire [23:0]        abs_im = in_b_im[23] ? (24'd0 - in_b_im) : in_b_im;

    // These registers take the normalized values at t+1, and the mask
    // register keeps the shift in its low bits.
    reg [24:0]        x_value;
    reg [24:0]        mask;
    reg signed [23:0] b_re;
    reg signed [23:0] b_im;
    reg               negative;

    wire [14:0]        xn = x_value[14:0];
    wire signed [15:0] br = b_re[15:0];
    wire signed [15:0] bi = b_im[15:0];
    wire [4:0]         top = mask[4:0];

    // t+1: common shift to 16 bits
    // The shift is top - 14, left or right, so one right shift of the value
    // times 2^14 by top does it.
    reg [4:0] mask_top;
    integer   bit_index;

    always @(*) begin
        mask_top = 5'd0;
        for (bit_index = 0; bit_index < 25; bit_index = bit_index + 1) begin
            if (mask[bit_index])
                mask_top = bit_index[4:0];
        end
    end

    wire [38:0]        xn_wide = {x_value, 14'd0} >> mask_top;
    wire signed [37:0] br_wide = $signed({b_re, 14'd0}) >>> mask_top;
    wire signed [37:0] bi_wide = $signed({b_im, 14'd0}) >>> mask_top;
    wire               unused_wide = |{xn_wide[38:15], br_wide[37:16], bi_wide[37:16], x_value[24:15], b_re[23:16], b_im[23:16]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_value <= 25'd0;
            mask <= 25'd0;
            b_re <= 24'sd0;
            b_im <= 24'sd0;
            negative <= 1'b0;
        end else if (in_valid) begin
            x_value <= difference_abs;
            mask <= difference_abs | {1'b0, abs_re} | {1'b0, abs_im};
            b_re <= in_b_re;
            b_im <= in_b_im;
            negative <= difference[24];
        end else if (step[1]) begin
            x_value <= {10'd0, xn_wide[14:0]};
            mask <= {20'd0, mask_top};
            b_re <= {{8{br_wide[15]}}, br_wide[15:0]};
            b_im <= {{8{bi_wide[15]}}, bi_wide[15:0]};
        end
    end

    // multipliers
    // Every operand is a register, written in the cycle before its product:
    // b and b at t+1, qb_top with h^2 or h at t+3 and t+4, the cosine step,
    // fraction and entry at t+6, c at t+7 and +-b with hc at t+8. The x
    // square has a multiplier of its own. c goes in as c - 2^17 with h 2^17
    // added, which keeps the operands of q within 17 and 18 bits.
    reg signed [17:0] left_p;
    reg signed [17:0] right_p;
    reg signed [16:0] left_q;
    reg signed [17:0] right_q;
    reg signed [35:0] addend_p;
    reg signed [36:0] addend_q;

    wire signed [35:0] sum_p = left_p * right_p + addend_p;
    wire signed [36:0] sum_q = left_q * right_q + addend_q;
    wire [29:0]        square_x = xn * xn;

    reg [33:0] held_p;
    reg [30:0] held_q;
    reg [29:0] held_x;

    // t+3: |b|^2, q = x^2 + 4|b|^2, root index and qb_top
    wire [31:0] qb = {1'b0, held_p[30:0]} + {1'b0, held_q};
    wire [33:0] q = {4'd0, held_x} + {qb, 2'b00};

    reg [5:0] q_top;
    reg [5:0] qb_length;
    integer   q_index;

    always @(*) begin
        q_top = 6'd0;
        qb_length = 6'd0;
        for (q_index = 0; q_index < 34; q_index = q_index + 1) begin
            if (q[q_index])
                q_top = q_index[5:0];
        end
        for (q_index = 0; q_index < 32; q_index = q_index + 1) begin
            if (qb[q_index])
                qb_length = q_index[5:0] + 6'd1;
        end
    end

    wire [5:0]  q_even = {q_top[5:1], 1'b0};
    wire [5:0]  q_index_shift = (q_even > 6'd5) ? (q_even - 6'd5) : 6'd0;
    wire [33:0] q_scaled = q >> q_index_shift;
    wire [5:0]  qb_shift_full = (qb_length > 6'd17) ? (qb_length - 6'd17) : 6'd0;
    wire [31:0] qb_scaled = qb >> qb_shift_full;
    wire [5:0]  half_exponent = {1'b0, q_even[5:1]};
    wire [5:0]  root_shift_full = (half_exponent > 6'd10) ? (half_exponent - 6'd10) : 6'd0;
    wire        unused_index = |{q_top[0], q_scaled[33:7], qb_scaled[31:17], root_shift_full[5:3]};

    reg [6:0] root_index;
    reg [2:0] root_shift;
    reg [3:0] qb_shift;

    // t+4: u = |x| + r
    wire [11:0] root_entry = sqrt_table[12*root_index +: 12];
    wire [17:0] root = {6'd0, root_entry} << root_shift;

    wire [17:0] u = {3'd0, xn} + root;

    // t+4: h = 2 / u and h^2
    // u is in [2^15, 2^17) for every pivot that is not forced to the
    // identity, since r >= |x|, r >= 2|b|, and the root of the largest q
    // is 98304, so the leading one of u is bit 15 or 16.
    wire [5:0]  recip_index = u[16] ? u[15:10] : u[14:9];
    wire        unused_u = |{u[17], u[8:0]};
    wire [11:0] h = recip_table[12*recip_index +: 12];
    wire [16:0] h_square = recip_square_table[17*recip_index +: 17];

    // exponent f = 15 + wide
    reg        wide;
    wire [4:0] exponent = 5'd15 + {4'd0, wide};

    // t+6: t^2 in Q.18 and the cosine table entry
    wire [5:0]  t2_shift = {exponent, 1'b0} - 6'd3 - {2'd0, qb_shift};
    wire [33:0] t2_full = held_p >> t2_shift;
    wire [18:0] t2 = (t2_full > 34'd262144) ? 19'd262144 : t2_full[18:0];
    wire [6:0]  cos_index = t2[18:12];
    wire [16:0] cos_low = cos_table[17*cos_index +: 17];
    wire [10:0] cos_step = cos_step_table[11*cos_index +: 11];

    // t+6: diagonal step |b|^2 h, shifted and signed
    wire signed [7:0]  delta_shift = 8'sd25 + $signed({3'd0, exponent}) - $signed({3'd0, top}) - $signed({4'd0, qb_shift});
    wire [28:0]        delta_magnitude = (delta_shift > 8'sd28) ? 29'd0 : (held_q[28:0] >> delta_shift[4:0]);
    wire signed [29:0] delta_signed = negative ? (30'sd0 - $signed({1'b0, delta_magnitude})) : $signed({1'b0, delta_magnitude});
    wire               unused_delta = |held_q[30:29];

    // t+7: c - 2^17 = cos_low + step x fraction / 2^12, floor, as one
    // product with cos_low x 2^12 added. t+8: hc = h c / 2^12.
    wire [16:0] cosine = sum_p[28:12];
    wire [16:0] hc = sum_q[28:12];

    // t+9: sigma, rounded. For a negative x, -b goes into the product
    // (-32768 needs the 17th bit) and the constant 2^(f-1) - 1 gives
    // exactly -round(b h c / 2^f).
    wire signed [16:0] br_signed = negative ? (17'sd0 - br) : br;
    wire signed [16:0] bi_signed = negative ? (17'sd0 - bi) : bi;
    wire [16:0]        rounding = (17'd1 << (exponent - 5'd1)) - {16'd0, negative};

    reg [16:0] sigma_re_next;
    reg [16:0] sigma_im_next;

    always @(*) begin
        if (wide) begin
            sigma_re_next = sum_p[32:16];
            sigma_im_next = sum_q[32:16];
        end else begin
            sigma_re_next = sum_p[31:15];
            sigma_im_next = sum_q[31:15];
        end
    end

    wire [17:0] c_complement = 18'd1 - {held_q[16], held_q[16:0]};

    always @(*) begin
        addend_p = 36'sd0;
        addend_q = 37'sd0;
        if (step[7])
            addend_p = $signed({{7{right_q[16]}}, right_q[16:0], 12'd0});
        if (step[8])
            addend_q = $signed({8'd0, left_q[11:0], 17'd0});
        if (step[9]) begin
            addend_p = $signed({19'd0, rounding});
            addend_q = $signed({20'd0, rounding});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_p <= 18'sd0;
            right_p <= 18'sd0;
            left_q <= 17'sd0;
            right_q <= 18'sd0;
            held_p <= 34'd0;
            held_q <= 31'd0;
            held_x <= 30'd0;
            root_index <= 7'd0;
            root_shift <= 3'd0;
            qb_shift <= 4'd0;
            wide <= 1'b0;
        end else begin
            // operands
            if (step[1]) begin
                left_p <= {{2{br_wide[15]}}, br_wide[15:0]};
                right_p <= {{2{br_wide[15]}}, br_wide[15:0]};
                left_q <= {bi_wide[15], bi_wide[15:0]};
                right_q <= {{2{bi_wide[15]}}, bi_wide[15:0]};
            end
            if (step[3]) begin
                left_p <= {1'b0, qb_scaled[16:0]};
                right_q <= {1'b0, qb_scaled[16:0]};
            end
            if (step[4]) begin
                right_p <= {1'b0, h_square};
                left_q <= {5'd0, h};
            end
            if (step[6]) begin
                left_p <= {{7{cos_step[10]}}, cos_step};
                right_p <= {6'd0, t2[11:0]};
                right_q <= {cos_low[16], cos_low};
            end
            if (step[7])
                right_q <= {cosine[16], cosine};
            if (step[8]) begin
                left_p <= {br_signed[16], br_signed};
                right_p <= {1'b0, hc};
                left_q <= bi_signed;
                right_q <= {1'b0, hc};
            end

            // products, and c kept for c'
            if (step[2]) begin
                held_p <= {3'd0, sum_p[30:0]};
                held_q <= sum_q[30:0];
                held_x <= square_x;
            end
            if (step[5]) begin
                held_p <= sum_p[33:0];
                held_q <= sum_q[30:0];
            end
            if (step[7])
                held_q <= {14'd0, cosine};

            // root and reciprocal
            if (step[3]) begin
                root_index <= q_scaled[6:0];
                root_shift <= root_shift_full[2:0];
                qb_shift <= qb_shift_full[3:0];
            end
            if (step[4])
                wide <= u[16];
        end
    end

    // outputs
    // A pivot whose b normalizes to zero needs no forcing: qb_top and t^2
    // are zero, c is the first table entry 2^17, and delta, sigma and c'
    // come out zero.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_valid <= 1'b0;
            delta_tag <= 4'd0;
            delta <= 30'sd0;
            coef_valid <= 1'b0;
            coef_tag <= 4'd0;
            c_minus <= 17'sd0;
            sigma_re <= 17'sd0;
            sigma_im <= 17'sd0;
        end else begin
            delta_valid <= step[6];
            coef_valid <= step[9];
            if (step[6]) begin
                delta_tag <= tag;
                delta <= delta_signed;
            end
            if (step[9]) begin
                coef_tag <= tag;
                c_minus <= $signed(c_complement[17:1]);
                sigma_re <= sigma_re_next;
                sigma_im <= sigma_im_next;
            end
        end
    end

    wire unused_complement = c_complement[0];

endmodule
