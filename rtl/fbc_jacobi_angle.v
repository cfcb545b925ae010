// Jacobi angle unit: rotation coefficients for one pivot (a_pp, a_qq, a_pq).
// The pivot is normalized by a common shift, r = sqrt(x^2 + 4|b|^2) and
// h = 2 / (|x| + r) come from small tables, and c = 1 / sqrt(1 + |b|^2 h^2)
// is interpolated, so c^2 + |sigma|^2 = 1 holds whatever the table error.
// A pivot takes a fixed sequence of 18 cycles: the front half finds h with
// the squares on one multiplier, the back half does the other seven products
// on a second one. Pivots come at least 12 cycles apart, so each half holds
// one pivot at a time, and the inputs must stay stable for two cycles.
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

    // The interpolation reads the entry and its step to the next one, so the
    // table is read once. The step is 0 at the last entry.
    wire [12*128-1:0] sqrt_table;
    wire [12*128-1:0] recip_table;
    wire [18*128-1:0] cos_table;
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
                wire        unused_high = |value[63:12];
                assign recip_table[12*entry +: 12] = value[11:0];
            end else begin : g_recip_empty
                assign recip_table[12*entry +: 12] = 12'd0;
            end
            if (entry < 64) begin : g_cos
                wire [63:0] value = cos_entry(entry);
                wire [63:0] next = cos_entry(entry + 1);
                wire [63:0] change = next - value;
                wire        unused_high = |{value[63:18], change[63:11]};
                assign cos_table[18*entry +: 18] = value[17:0];
                assign cos_step_table[11*entry +: 11] = change[10:0];
            end else if (entry == 64) begin : g_cos_last
                wire [63:0] value = cos_entry(entry);
                wire        unused_high = |value[63:18];
                assign cos_table[18*entry +: 18] = value[17:0];
                assign cos_step_table[11*entry +: 11] = 11'd0;
            end else begin : g_cos_empty
                assign cos_table[18*entry +: 18] = 18'd0;
                assign cos_step_table[11*entry +: 11] = 11'd0;
            end
        end
    endgenerate

    // step tracking, one bit per step
    reg [16:0] step;
    reg [3:0]  front_tag;
    reg [3:0]  back_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 17'd0;
            front_tag <= 4'd0;
            back_tag <= 4'd0;
        end else begin
            step <= {step[15:0], in_valid};
            if (in_valid)
                front_tag <= in_tag;
            if (step[7])
                back_tag <= front_tag;
        end
    end

    // difference and magnitudes, from the held inputs
    wire signed [24:0] difference = {in_d[23], in_d} - {in_a[23], in_a};
    wire signed [24:0] reverse = {in_a[23], in_a} - {in_d[23], in_d};
    wire [24:0]        difference_abs = difference[24] ? reverse : difference;
    wire [23:0]        abs_re = in_b_re[23] ? (24'd0 - in_b_re) : in_b_re;
    wire [23:0]        abs_im = in_b_im[23] ? (24'd0 - in_b_im) : in_b_im;
    wire [24:0]        mask = difference_abs | {1'b0, abs_re} | {1'b0, abs_im};

    reg [4:0] mask_top;
    integer   bit_index;

    always @(*) begin
        mask_top = 5'd0;
        for (bit_index = 0; bit_index < 25; bit_index = bit_index + 1) begin
            if (mask[bit_index])
                mask_top = bit_index[4:0];
        end
    end

    // front registers
    reg [4:0]         front_top;
    reg [14:0]        front_xn;
    reg signed [15:0] front_br;
    reg signed [15:0] front_bi;
    reg               front_negative;
    reg               front_identity;
    reg [30:0]        front_product;
    reg [33:0]        front_q;
    reg [31:0]        front_qb;
    reg [6:0]         front_index;
    reg [2:0]         front_root_shift;
    reg [16:0]        front_qb_top;
    reg [3:0]         front_qb_shift;
    reg [17:0]        front_u;
    reg [11:0]        front_h;
    reg [4:0]         front_exponent;

    // step 0: normalized x and b, 16 bits
    // The common shift is top - 14, left or right, so one right shift of the
    // value times 2^14 by top does it.
    wire [38:0]        ax_wide = {difference_abs, 14'd0} >> front_top;
    wire signed [37:0] br_wide = $signed({in_b_re, 14'd0}) >>> front_top;
    wire signed [37:0] bi_wide = $signed({in_b_im, 14'd0}) >>> front_top;
    wire               input_zero = (in_b_re == 24'sd0) && (in_b_im == 24'sd0);
    wire               normalized_zero = (br_wide[15:0] == 16'd0) && (bi_wide[15:0] == 16'd0);
    wire               unused_wide = |{ax_wide[38:15], br_wide[37:16], bi_wide[37:16]};

    // steps 1 to 3: squares on the front multiplier
    reg signed [15:0] square_operand;

    always @(*) begin
        if (step[1])
            square_operand = {1'b0, front_xn};
        else if (step[2])
            square_operand = front_br;
        else
            square_operand = front_bi;
    end

    wire signed [31:0] square = square_operand * square_operand;
    wire               unused_square = square[31];

    // step 4: |b|^2 and q = x^2 + 4|b|^2
    wire [31:0] qb_sum = front_qb + {1'b0, front_product};
    wire [33:0] q_sum = front_q + {qb_sum, 2'b00};

    // step 5: table index for the root, top 17 bits of |b|^2
    reg [5:0] q_top;
    reg [5:0] qb_length;
    integer   q_index;

    always @(*) begin
        q_top = 6'd0;
        qb_length = 6'd0;
        for (q_index = 0; q_index < 34; q_index = q_index + 1) begin
            if (front_q[q_index])
                q_top = q_index[5:0];
        end
        for (q_index = 0; q_index < 32; q_index = q_index + 1) begin
            if (front_qb[q_index])
                qb_length = q_index[5:0] + 6'd1;
        end
    end

    wire [5:0]  q_even = {q_top[5:1], 1'b0};
    wire [5:0]  q_index_shift = (q_even > 6'd5) ? (q_even - 6'd5) : 6'd0;
    wire [33:0] q_scaled = front_q >> q_index_shift;
    wire [5:0]  qb_shift_full = (qb_length > 6'd17) ? (qb_length - 6'd17) : 6'd0;
    wire [31:0] qb_scaled = front_qb >> qb_shift_full;
    wire [5:0]  half_exponent = {1'b0, q_even[5:1]};
    wire [5:0]  root_shift_full = (half_exponent > 6'd10) ? (half_exponent - 6'd10) : 6'd0;
    wire        unused_index = |{q_top[0], q_scaled[33:7], qb_scaled[31:17], root_shift_full[5:3]};

    // step 6: u = |x| + r
    wire [11:0] root_entry = sqrt_table[12*front_index +: 12];
    wire [17:0] root = {6'd0, root_entry} << front_root_shift;

    // step 7: h = 2 / u
    reg [4:0] u_top;
    integer   u_index;

    always @(*) begin
        u_top = 5'd14;
        for (u_index = 14; u_index < 18; u_index = u_index + 1) begin
            if (front_u[u_index])
                u_top = u_index[4:0];
        end
    end

    wire [17:0] u_scaled = front_u >> (u_top - 5'd6);
    wire [6:0]  recip_index = u_scaled[6:0];
    wire        unused_u = |u_scaled[17:7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_top <= 5'd0;
            front_xn <= 15'd0;
            front_br <= 16'sd0;
            front_bi <= 16'sd0;
            front_negative <= 1'b0;
            front_identity <= 1'b0;
            front_product <= 31'd0;
            front_q <= 34'd0;
            front_qb <= 32'd0;
            front_index <= 7'd0;
            front_root_shift <= 3'd0;
            front_qb_top <= 17'd0;
            front_qb_shift <= 4'd0;
            front_u <= 18'd0;
            front_h <= 12'd0;
            front_exponent <= 5'd14;
        end else begin
            if (in_valid)
                front_top <= mask_top;
            if (step[0]) begin
                front_xn <= ax_wide[14:0];
                front_br <= br_wide[15:0];
                front_bi <= bi_wide[15:0];
                front_negative <= difference[24];
                front_identity <= input_zero || normalized_zero;
            end
            if (step[1] || step[2] || step[3])
                front_product <= square[30:0];
            if (step[2])
                front_q <= {4'd0, front_product[29:0]};
            else if (step[4])
                front_q <= q_sum;
            if (step[3])
                front_qb <= {1'b0, front_product};
            else if (step[4])
                front_qb <= qb_sum;
            if (step[5]) begin
                front_index <= q_scaled[6:0];
                front_root_shift <= root_shift_full[2:0];
                front_qb_top <= qb_scaled[16:0];
                front_qb_shift <= qb_shift_full[3:0];
            end
            if (step[6])
                front_u <= {3'd0, front_xn} + root;
            if (step[7]) begin
                front_h <= recip_table[12*recip_index +: 12];
                front_exponent <= u_top;
            end
        end
    end

    // The back half reads h, the exponents and the shifts from the front
    // registers; the next pivot overwrites them only after this one used them.
    // Its b, sign and identity are overwritten earlier and are copied here.
    reg signed [15:0] back_br;
    reg signed [15:0] back_bi;
    reg               back_negative;
    reg               back_identity;
    reg signed [36:0] back_product;
    reg [17:0]        cos_low;
    reg signed [10:0] cos_step;
    reg [11:0]        cos_fraction;
    reg [17:0]        cosine;
    reg [17:0]        hc;
    reg signed [16:0] sigma_re_rounded;

    // back multiplier operands
    reg signed [17:0] back_left;
    reg signed [18:0] back_right;

    always @(*) begin
        back_left = {6'd0, front_h};
        back_right = {7'd0, front_h};
        if (step[9]) begin
            back_left = {1'b0, front_qb_top};
            back_right = {2'd0, back_product[23:7]};
        end else if (step[10]) begin
            back_left = {1'b0, front_qb_top};
        end else if (step[11]) begin
            back_left = {{7{cos_step[10]}}, cos_step};
            back_right = {7'd0, cos_fraction};
        end else if (step[13]) begin
            back_right = {1'b0, cosine};
        end else if (step[14]) begin
            back_left = {{2{back_br[15]}}, back_br};
            back_right = {1'b0, back_product[29:12]};
        end else if (step[15]) begin
            back_left = {{2{back_bi[15]}}, back_bi};
            back_right = {1'b0, hc};
        end
    end

    wire signed [36:0] back_multiply = back_left * back_right;

    // step 10: t^2 in Q.18 and the cosine table entry
    wire [5:0]  t2_shift = {front_exponent, 1'b0} - 6'd3 - {2'd0, front_qb_shift};
    wire [33:0] t2_full = back_product[33:0] >> t2_shift;
    wire [18:0] t2 = (t2_full > 34'd262144) ? 19'd262144 : t2_full[18:0];
    wire [6:0]  cos_index = t2[18:12];
    wire        unused_hh = |back_product[6:0];

    // step 11: diagonal step |b|^2 h, shifted and signed
    wire signed [7:0]  delta_shift = 8'sd25 + $signed({3'd0, front_exponent}) - $signed({3'd0, front_top}) - $signed({4'd0, front_qb_shift});
    wire [28:0]        delta_magnitude = (delta_shift > 8'sd28) ? 29'd0 : (back_product[28:0] >> delta_shift[4:0]);
    wire signed [29:0] delta_signed = back_negative ? (30'sd0 - $signed({1'b0, delta_magnitude})) : $signed({1'b0, delta_magnitude});

    // step 12: c in Q.17
    wire signed [36:0] cos_correction = back_product >>> 12;
    wire signed [36:0] cos_sum = $signed({19'd0, cos_low}) + cos_correction;
    wire               unused_cos = |cos_sum[36:18];

    // steps 15 and 16: rounded, signed sigma
    wire signed [36:0] sigma_half = $signed(37'd1 << (front_exponent - 5'd1));
    wire signed [36:0] sigma_rounded = (back_product + sigma_half) >>> front_exponent;
    wire signed [36:0] sigma_signed = back_negative ? (37'sd0 - sigma_rounded) : sigma_rounded;
    wire               unused_sigma = |sigma_signed[36:17];

    wire [18:0] c_complement = 19'd131073 - {1'b0, cosine};
    wire        unused_complement = c_complement[18] | c_complement[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_br <= 16'sd0;
            back_bi <= 16'sd0;
            back_negative <= 1'b0;
            back_identity <= 1'b0;
            back_product <= 37'sd0;
            cos_low <= 18'd0;
            cos_step <= 11'sd0;
            cos_fraction <= 12'd0;
            cosine <= 18'd0;
            hc <= 18'd0;
            sigma_re_rounded <= 17'sd0;
        end else begin
            if (step[7]) begin
                back_br <= front_br;
                back_bi <= front_bi;
                back_negative <= front_negative;
                back_identity <= front_identity;
            end
            if (|step[15:8])
                back_product <= back_multiply;
            if (step[10]) begin
                cos_low <= cos_table[18*cos_index +: 18];
                cos_step <= cos_step_table[11*cos_index +: 11];
                cos_fraction <= t2[11:0];
            end
            if (step[12])
                cosine <= cos_sum[17:0];
            if (step[14])
                hc <= back_product[29:12];
            if (step[15])
                sigma_re_rounded <= sigma_signed[16:0];
        end
    end

    // outputs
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
            delta_valid <= step[11];
            coef_valid <= step[16];
            if (step[11]) begin
                delta_tag <= back_tag;
                delta <= back_identity ? 30'sd0 : delta_signed;
            end
            if (step[16]) begin
                coef_tag <= back_tag;
                c_minus <= back_identity ? 17'sd0 : $signed(c_complement[17:1]);
                sigma_re <= back_identity ? 17'sd0 : sigma_re_rounded;
                sigma_im <= back_identity ? 17'sd0 : sigma_signed[16:0];
            end
        end
    end

endmodule
