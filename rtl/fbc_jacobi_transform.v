// Jacobi warm-start transform of the next subband on two complex MACs. From the
// stored eigenbases and the block-normalized leakage G it forms B = V^H G (rx)
// or V^H G^H (tx), block-normalizes B and takes A = B B^H, 120 issue cycles in
// all. On one column pair of one side per pass it also makes a first-order
// orthonormality correction of V, which becomes the start of the next sweep.
module fbc_jacobi_transform (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          g_load_valid,
    input  wire [1:0]    g_load_row,
    input  wire [127:0]  g_load_data,
    input  wire          v_load_valid,
    input  wire          v_load_side,
    input  wire [2:0]    v_load_word,
    input  wire [63:0]   v_load_data,
    input  wire          start,
    input  wire          correct_side,
    input  wire [2:0]    correct_pair,
    output wire          busy,
    output wire          g_released,
    output wire          finished,
    output wire [191:0]  next_diag,
    output wire [575:0]  next_off,
    output wire [1023:0] next_v
);

    localparam [6:0] LAST_ISSUE = 7'd119;
    localparam [6:0] FINISH = 7'd123;

    // schedule counter
    reg       running;
    reg [6:0] count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count <= 7'd0;
        end else if (start) begin
            running <= 1'b1;
            count <= 7'd0;
        end else if (running) begin
            if (count == FINISH)
                running <= 1'b0;
            count <= count + 7'd1;
        end
    end

    assign busy = running;
    assign g_released = running && (count == 7'd92);
    assign finished = running && (count == FINISH);

    // leakage store, index 4a+b
    reg signed [15:0] g_re [0:15];
    reg signed [15:0] g_im [0:15];
    reg [14:0]        g_mask;

    wire [14:0] row_mask =
        (g_load_data[14:0]    ^ {15{g_load_data[15]}}) |
        (g_load_data[30:16]   ^ {15{g_load_data[31]}}) |
        (g_load_data[46:32]   ^ {15{g_load_data[47]}}) |
        (g_load_data[62:48]   ^ {15{g_load_data[63]}}) |
        (g_load_data[78:64]   ^ {15{g_load_data[79]}}) |
        (g_load_data[94:80]   ^ {15{g_load_data[95]}}) |
        (g_load_data[110:96]  ^ {15{g_load_data[111]}}) |
        (g_load_data[126:112] ^ {15{g_load_data[127]}});

    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                g_re[entry] <= 16'sd0;
                g_im[entry] <= 16'sd0;
            end
            g_mask <= 15'd0;
        end else if (g_load_valid) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                g_re[{g_load_row, entry[1:0]}] <= g_load_data[32*entry +: 16];
                g_im[{g_load_row, entry[1:0]}] <= g_load_data[32*entry + 16 +: 16];
            end
            if (g_load_row == 2'd0)
                g_mask <= row_mask;
            else
                g_mask <= g_mask | row_mask;
        end
    end

    reg [3:0] g_shift;
    integer   g_bit;

    always @(*) begin
        g_shift = 4'd15;
        for (g_bit = 0; g_bit < 15; g_bit = g_bit + 1) begin
            if (g_mask[g_bit])
                g_shift = 4'd14 - g_bit[3:0];
        end
    end

    // phase decode
    wire       phase_rx_b = count < 7'd32;
    wire       phase_gram = (count >= 7'd32) && (count < 7'd40);
    wire       phase_rx_a = (count >= 7'd40) && (count < 7'd60);
    wire       phase_tx_b = (count >= 7'd60) && (count < 7'd92);
    wire       phase_fix = (count >= 7'd92) && (count < 7'd100);
    wire       phase_tx_a = (count >= 7'd100) && (count < 7'd120);
    wire       phase_b = phase_rx_b || phase_tx_b;
    wire       phase_a = phase_rx_a || phase_tx_a;
    wire       issuing = running && (count <= LAST_ISSUE);
    wire [6:0] b_offset = phase_tx_b ? (count - 7'd60) : count;
    wire [6:0] a_offset = phase_tx_a ? (count - 7'd100) : (count - 7'd40);
    wire [6:0] fix_offset = count - 7'd92;
    wire [2:0] a_slot = a_offset[4:2];
    wire       unused_offset = |{b_offset[6:5], a_offset[6:5], fix_offset[6:3]};

    wire [1:0] correct_p;
    wire [1:0] correct_q;
    assign correct_p = (correct_pair <= 3'd2) ? 2'd0 : ((correct_pair <= 3'd4) ? 2'd1 : 2'd2);
    assign correct_q = (correct_pair == 3'd0) ? 2'd1 : ((correct_pair == 3'd1) || (correct_pair == 3'd3)) ? 2'd2 : 2'd3;

    // eigenvector operands
    reg       v_side;
    reg [1:0] v_row;
    reg [1:0] v_column0;
    reg [1:0] v_column1;

    always @(*) begin
        v_side = correct_side;
        v_row = count[1:0];
        v_column0 = correct_p;
        v_column1 = correct_q;
        if (phase_b) begin
            v_side = phase_tx_b;
            v_row = b_offset[1:0];
            v_column0 = {b_offset[4], 1'b0};
            v_column1 = {b_offset[4], 1'b1};
        end else if (phase_fix) begin
            v_row = fix_offset[2:1];
        end
    end

    reg signed [15:0] vn_re [0:31];
    reg signed [15:0] vn_im [0:31];

    wire [4:0]         v_index0 = {v_side, v_row, v_column0};
    wire [4:0]         v_index1 = {v_side, v_row, v_column1};
    wire signed [15:0] v0_re = vn_re[v_index0];
    wire signed [15:0] v0_im = vn_im[v_index0];
    wire signed [15:0] v1_re = vn_re[v_index1];
    wire signed [15:0] v1_im = vn_im[v_index1];

    // leakage operand, shifted to the block exponent
    wire [1:0]         b_column = b_offset[3:2];
    wire [3:0]         g_index = phase_tx_b ? {b_column, b_offset[1:0]} : {b_offset[1:0], b_column};
    wire signed [15:0] gn_re = g_re[g_index] <<< g_shift;
    wire signed [15:0] gn_im = g_im[g_index] <<< g_shift;

    // B store, index 4i+column, and its block exponent
    reg signed [17:0] b_re [0:15];
    reg signed [17:0] b_im [0:15];
    reg [16:0]        b_mask;

    reg signed [3:0] b_amount;
    integer          b_bit;

    always @(*) begin
        b_amount = 4'sd0;
        for (b_bit = 0; b_bit < 17; b_bit = b_bit + 1) begin
            if (b_mask[b_bit]) begin
                if (b_bit >= 16)
                    b_amount = 4'sd2;
                else if (b_bit <= 10)
                    b_amount = -4'sd4;
                else
                    b_amount = $signed(b_bit[3:0]) - 4'sd14;
            end
        end
    end

    function signed [15:0] normalize_b;
        input signed [17:0] value;
        input signed [3:0]  amount;
        reg   signed [18:0] rounded;
        begin
            if (amount == 4'sd2)
                rounded = ($signed({value[17], value}) + 19'sd2) >>> 2;
            else if (amount == 4'sd1)
                rounded = ($signed({value[17], value}) + 19'sd1) >>> 1;
            else
                rounded = $signed({value[17], value}) <<< (4'd0 - amount);
            if (rounded > 19'sd32767)
                normalize_b = 16'sd32767;
            else if (rounded < -19'sd32768)
                normalize_b = -16'sd32768;
            else
                normalize_b = rounded[15:0];
        end
    endfunction

    // A pairs: (i0,j0) on MAC 0 and (i1,j1) on MAC 1
    reg [1:0] a_i0;
    reg [1:0] a_j0;
    reg [1:0] a_i1;
    reg [1:0] a_j1;

    always @(*) begin
        case (a_slot)
            3'd0: begin
                a_i0 = 2'd0;
                a_j0 = 2'd0;
                a_i1 = 2'd0;
                a_j1 = 2'd1;
            end
            3'd1: begin
                a_i0 = 2'd0;
                a_j0 = 2'd2;
                a_i1 = 2'd0;
                a_j1 = 2'd3;
            end
            3'd2: begin
                a_i0 = 2'd1;
                a_j0 = 2'd1;
                a_i1 = 2'd1;
                a_j1 = 2'd2;
            end
            3'd3: begin
                a_i0 = 2'd2;
                a_j0 = 2'd2;
                a_i1 = 2'd2;
                a_j1 = 2'd3;
            end
            default: begin
                a_i0 = 2'd1;
                a_j0 = 2'd3;
                a_i1 = 2'd3;
                a_j1 = 2'd3;
            end
        endcase
    end

    wire [1:0] a_column = a_offset[1:0];
    wire signed [15:0] bx0_re = normalize_b(b_re[{a_i0, a_column}], b_amount);
    wire signed [15:0] bx0_im = normalize_b(b_im[{a_i0, a_column}], b_amount);
    wire signed [15:0] by0_re = normalize_b(b_re[{a_j0, a_column}], b_amount);
    wire signed [15:0] by0_im = normalize_b(b_im[{a_j0, a_column}], b_amount);
    wire signed [15:0] bx1_re = normalize_b(b_re[{a_i1, a_column}], b_amount);
    wire signed [15:0] bx1_im = normalize_b(b_im[{a_i1, a_column}], b_amount);
    wire signed [15:0] by1_re = normalize_b(b_re[{a_j1, a_column}], b_amount);
    wire signed [15:0] by1_im = normalize_b(b_im[{a_j1, a_column}], b_amount);

    // correction coefficients
    reg signed [15:0] k_p;
    reg signed [15:0] k_q;
    reg signed [15:0] h_re;
    reg signed [15:0] h_im;

    // operand select
    reg signed [15:0] x0_re;
    reg signed [15:0] x0_im;
    reg signed [15:0] y0_re;
    reg signed [15:0] y0_im;
    reg signed [15:0] x1_re;
    reg signed [15:0] x1_im;
    reg signed [15:0] y1_re;
    reg signed [15:0] y1_im;
    reg               conj_x0;
    reg               conj_y0;
    reg               conj_x1;
    reg               conj_y1;
    reg               first;
    reg               last0;
    reg               last1;
    reg [3:0]         kind;
    reg [4:0]         dest0;
    reg [4:0]         dest1;

    // kinds of result
    localparam [3:0] KIND_NONE = 4'd0;
    localparam [3:0] KIND_B = 4'd1;
    localparam [3:0] KIND_A = 4'd2;
    localparam [3:0] KIND_NORM = 4'd3;
    localparam [3:0] KIND_CROSS = 4'd4;
    localparam [3:0] KIND_FIX = 4'd5;

    always @(*) begin
        x0_re = v0_re;
        x0_im = v0_im;
        y0_re = gn_re;
        y0_im = gn_im;
        x1_re = v1_re;
        x1_im = v1_im;
        y1_re = gn_re;
        y1_im = gn_im;
        conj_x0 = 1'b1;
        conj_y0 = 1'b0;
        conj_x1 = 1'b1;
        conj_y1 = 1'b0;
        first = (count[1:0] == 2'd0);
        last0 = (count[1:0] == 2'd3);
        last1 = (count[1:0] == 2'd3);
        kind = KIND_NONE;
        dest0 = 5'd0;
        dest1 = 5'd0;
        if (phase_b) begin
            conj_y0 = phase_tx_b;
            conj_y1 = phase_tx_b;
            first = (b_offset[1:0] == 2'd0);
            last0 = (b_offset[1:0] == 2'd3);
            last1 = (b_offset[1:0] == 2'd3);
            kind = KIND_B;
            dest0 = {1'b0, v_column0, b_column};
            dest1 = {1'b0, v_column1, b_column};
        end else if (phase_gram) begin
            if (count < 7'd36) begin
                y0_re = v0_re;
                y0_im = v0_im;
                y1_re = v1_re;
                y1_im = v1_im;
                kind = KIND_NORM;
                dest0 = 5'd0;
                dest1 = 5'd1;
            end else begin
                y0_re = v1_re;
                y0_im = v1_im;
                last1 = 1'b0;
                kind = KIND_CROSS;
            end
        end else if (phase_a) begin
            x0_re = bx0_re;
            x0_im = bx0_im;
            y0_re = by0_re;
            y0_im = by0_im;
            x1_re = bx1_re;
            x1_im = bx1_im;
            y1_re = by1_re;
            y1_im = by1_im;
            conj_x0 = 1'b0;
            conj_y0 = 1'b1;
            conj_x1 = 1'b0;
            conj_y1 = 1'b1;
            first = (a_column == 2'd0);
            last0 = (a_column == 2'd3);
            last1 = (a_column == 2'd3);
            kind = KIND_A;
            dest0 = {phase_tx_a, a_i0, a_j0};
            dest1 = {phase_tx_a, a_i1, a_j1};
        end else if (phase_fix) begin
            first = ~fix_offset[0];
            last0 = fix_offset[0];
            last1 = fix_offset[0];
            kind = KIND_FIX;
            dest0 = {v_side, v_row, v_column0};
            dest1 = {v_side, v_row, v_column1};
            if (!fix_offset[0]) begin
                x0_re = k_p;
                x0_im = 16'sd0;
                y0_re = v0_re;
                y0_im = v0_im;
                x1_re = k_q;
                x1_im = 16'sd0;
                y1_re = v1_re;
                y1_im = v1_im;
                conj_x0 = 1'b0;
                conj_x1 = 1'b0;
            end else begin
                x0_re = h_re;
                x0_im = h_im;
                y0_re = v1_re;
                y0_im = v1_im;
                x1_re = h_re;
                x1_im = h_im;
                y1_re = v0_re;
                y1_im = v0_im;
                conj_x0 = 1'b1;
                conj_x1 = 1'b0;
            end
        end
        if (!issuing) begin
            kind = KIND_NONE;
            last0 = 1'b0;
            last1 = 1'b0;
        end
    end

    // operand registers
    reg signed [15:0] f_x0_re;
    reg signed [15:0] f_x0_im;
    reg signed [15:0] f_y0_re;
    reg signed [15:0] f_y0_im;
    reg signed [15:0] f_x1_re;
    reg signed [15:0] f_x1_im;
    reg signed [15:0] f_y1_re;
    reg signed [15:0] f_y1_im;
    reg               f_conj_x0;
    reg               f_conj_y0;
    reg               f_conj_x1;
    reg               f_conj_y1;
    reg               f_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_x0_re <= 16'sd0;
            f_x0_im <= 16'sd0;
            f_y0_re <= 16'sd0;
            f_y0_im <= 16'sd0;
            f_x1_re <= 16'sd0;
            f_x1_im <= 16'sd0;
            f_y1_re <= 16'sd0;
            f_y1_im <= 16'sd0;
            f_conj_x0 <= 1'b0;
            f_conj_y0 <= 1'b0;
            f_conj_x1 <= 1'b0;
            f_conj_y1 <= 1'b0;
            f_first <= 1'b0;
        end else begin
            f_x0_re <= x0_re;
            f_x0_im <= x0_im;
            f_y0_re <= y0_re;
            f_y0_im <= y0_im;
            f_x1_re <= x1_re;
            f_x1_im <= x1_im;
            f_y1_re <= y1_re;
            f_y1_im <= y1_im;
            f_conj_x0 <= conj_x0;
            f_conj_y0 <= conj_y0;
            f_conj_x1 <= conj_x1;
            f_conj_y1 <= conj_y1;
            f_first <= first;
        end
    end

    wire signed [35:0] acc0_re;
    wire signed [35:0] acc0_im;
    wire signed [35:0] acc1_re;
    wire signed [35:0] acc1_im;

    fbc_jacobi_cmac u_mac0 (
        .clk    (clk),
        .rst_n  (rst_n),
        .x_re   (f_x0_re),
        .x_im   (f_x0_im),
        .y_re   (f_y0_re),
        .y_im   (f_y0_im),
        .conj_x (f_conj_x0),
        .conj_y (f_conj_y0),
        .first  (f_first),
        .acc_re (acc0_re),
        .acc_im (acc0_im)
    );

    fbc_jacobi_cmac u_mac1 (
        .clk    (clk),
        .rst_n  (rst_n),
        .x_re   (f_x1_re),
        .x_im   (f_x1_im),
        .y_re   (f_y1_re),
        .y_im   (f_y1_im),
        .conj_x (f_conj_x1),
        .conj_y (f_conj_y1),
        .first  (f_first),
        .acc_re (acc1_re),
        .acc_im (acc1_im)
    );

    // Result control runs three stages to line up with the accumulators. The
    // eigenvector entry being corrected travels along for the final subtraction.
    reg [3:0]         c_kind [1:3];
    reg               c_last0 [1:3];
    reg               c_last1 [1:3];
    reg [4:0]         c_dest0 [1:3];
    reg [4:0]         c_dest1 [1:3];
    reg signed [15:0] c_self0_re [1:3];
    reg signed [15:0] c_self0_im [1:3];
    reg signed [15:0] c_self1_re [1:3];
    reg signed [15:0] c_self1_im [1:3];
    reg signed [15:0] hold_self0_re;
    reg signed [15:0] hold_self0_im;
    reg signed [15:0] hold_self1_re;
    reg signed [15:0] hold_self1_im;

    integer stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 1; stage <= 3; stage = stage + 1) begin
                c_kind[stage] <= KIND_NONE;
                c_last0[stage] <= 1'b0;
                c_last1[stage] <= 1'b0;
                c_dest0[stage] <= 5'd0;
                c_dest1[stage] <= 5'd0;
                c_self0_re[stage] <= 16'sd0;
                c_self0_im[stage] <= 16'sd0;
                c_self1_re[stage] <= 16'sd0;
                c_self1_im[stage] <= 16'sd0;
            end
            hold_self0_re <= 16'sd0;
            hold_self0_im <= 16'sd0;
            hold_self1_re <= 16'sd0;
            hold_self1_im <= 16'sd0;
        end else begin
            if (phase_fix && !fix_offset[0]) begin
                hold_self0_re <= v0_re;
                hold_self0_im <= v0_im;
                hold_self1_re <= v1_re;
                hold_self1_im <= v1_im;
            end
            c_kind[1] <= kind;
            c_last0[1] <= last0;
            c_last1[1] <= last1;
            c_dest0[1] <= dest0;
            c_dest1[1] <= dest1;
            c_self0_re[1] <= hold_self0_re;
            c_self0_im[1] <= hold_self0_im;
            c_self1_re[1] <= hold_self1_re;
            c_self1_im[1] <= hold_self1_im;
            for (stage = 2; stage <= 3; stage = stage + 1) begin
                c_kind[stage] <= c_kind[stage - 1];
                c_last0[stage] <= c_last0[stage - 1];
                c_last1[stage] <= c_last1[stage - 1];
                c_dest0[stage] <= c_dest0[stage - 1];
                c_dest1[stage] <= c_dest1[stage - 1];
                c_self0_re[stage] <= c_self0_re[stage - 1];
                c_self0_im[stage] <= c_self0_im[stage - 1];
                c_self1_re[stage] <= c_self1_re[stage - 1];
                c_self1_im[stage] <= c_self1_im[stage - 1];
            end
        end
    end

    // rounding of results
    function signed [35:0] round_shift;
        input signed [35:0] value;
        input integer       amount;
        begin
            round_shift = (value + (36'sd1 <<< (amount - 1))) >>> amount;
        end
    endfunction

    function signed [35:0] clamp;
        input signed [35:0] value;
        input integer       bits;
        reg   signed [35:0] top;
        begin
            top = (36'sd1 <<< (bits - 1)) - 36'sd1;
            if (value > top)
                clamp = top;
            else if (value < -top - 36'sd1)
                clamp = -top - 36'sd1;
            else
                clamp = value;
        end
    endfunction

    wire signed [35:0] b0_re = clamp(round_shift(acc0_re, 14), 18);
    wire signed [35:0] b0_im = clamp(round_shift(acc0_im, 14), 18);
    wire signed [35:0] b1_re = clamp(round_shift(acc1_re, 14), 18);
    wire signed [35:0] b1_im = clamp(round_shift(acc1_im, 14), 18);
    wire signed [35:0] a0_re = clamp(round_shift(acc0_re, 10), 24);
    wire signed [35:0] a0_im = clamp(round_shift(acc0_im, 10), 24);
    wire signed [35:0] a1_re = clamp(round_shift(acc1_re, 10), 24);
    wire signed [35:0] a1_im = clamp(round_shift(acc1_im, 10), 24);
    wire signed [35:0] norm0 = clamp(round_shift(acc0_re - 36'sd268435456, 13), 16);
    wire signed [35:0] norm1 = clamp(round_shift(acc1_re - 36'sd268435456, 13), 16);
    wire signed [35:0] cross_re = clamp(round_shift(acc0_re, 13), 16);
    wire signed [35:0] cross_im = clamp(round_shift(acc0_im, 13), 16);
    wire signed [35:0] fix0_re = clamp({{20{c_self0_re[3][15]}}, c_self0_re[3]} - round_shift(acc0_re, 16), 16);
    wire signed [35:0] fix0_im = clamp({{20{c_self0_im[3][15]}}, c_self0_im[3]} - round_shift(acc0_im, 16), 16);
    wire signed [35:0] fix1_re = clamp({{20{c_self1_re[3][15]}}, c_self1_re[3]} - round_shift(acc1_re, 16), 16);
    wire signed [35:0] fix1_im = clamp({{20{c_self1_im[3][15]}}, c_self1_im[3]} - round_shift(acc1_im, 16), 16);

    wire unused_rounded = |{b0_re[35:18], b0_im[35:18], b1_re[35:18], b1_im[35:18],
                            a0_re[35:24], a0_im[35:24], a1_re[35:24], a1_im[35:24],
                            norm0[35:16], norm1[35:16], cross_re[35:16], cross_im[35:16],
                            fix0_re[35:16], fix0_im[35:16], fix1_re[35:16], fix1_im[35:16]};

    wire write_b = (c_kind[3] == KIND_B) && c_last0[3];
    wire write_a = (c_kind[3] == KIND_A) && c_last0[3];
    wire write_norm = (c_kind[3] == KIND_NORM) && c_last0[3];
    wire write_cross = (c_kind[3] == KIND_CROSS) && c_last0[3];
    wire write_fix = (c_kind[3] == KIND_FIX) && c_last0[3];

    // B store
    wire [16:0] b_write_mask =
        (b0_re[16:0] ^ {17{b0_re[17]}}) | (b0_im[16:0] ^ {17{b0_im[17]}}) |
        (b1_re[16:0] ^ {17{b1_re[17]}}) | (b1_im[16:0] ^ {17{b1_im[17]}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                b_re[entry] <= 18'sd0;
                b_im[entry] <= 18'sd0;
            end
            b_mask <= 17'd0;
        end else begin
            if (write_b) begin
                b_re[c_dest0[3][3:0]] <= b0_re[17:0];
                b_im[c_dest0[3][3:0]] <= b0_im[17:0];
                b_re[c_dest1[3][3:0]] <= b1_re[17:0];
                b_im[c_dest1[3][3:0]] <= b1_im[17:0];
            end
            if (running && ((count == 7'd0) || (count == 7'd60)))
                b_mask <= 17'd0;
            else if (write_b)
                b_mask <= b_mask | b_write_mask;
        end
    end

    // correction coefficients
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k_p <= 16'sd0;
            k_q <= 16'sd0;
            h_re <= 16'sd0;
            h_im <= 16'sd0;
        end else begin
            if (write_norm) begin
                k_p <= norm0[15:0];
                k_q <= norm1[15:0];
            end
            if (write_cross) begin
                h_re <= cross_re[15:0];
                h_im <= cross_im[15:0];
            end
        end
    end

    // next covariances, diagonal at side*4+i and upper entries at side*6+pair
    reg signed [23:0] an_diag [0:7];
    reg signed [23:0] an_re [0:11];
    reg signed [23:0] an_im [0:11];

    function [3:0] upper_index;
        input [4:0] code;
        begin
            case (code[3:0])
                4'b0001: upper_index = 4'd0;
                4'b0010: upper_index = 4'd1;
                4'b0011: upper_index = 4'd2;
                4'b0110: upper_index = 4'd3;
                4'b0111: upper_index = 4'd4;
                default: upper_index = 4'd5;
            endcase
            if (code[4])
                upper_index = upper_index + 4'd6;
        end
    endfunction

    wire       a0_diagonal = c_dest0[3][3:2] == c_dest0[3][1:0];
    wire       a1_diagonal = c_dest1[3][3:2] == c_dest1[3][1:0];
    wire [2:0] a0_diag_index = {c_dest0[3][4], c_dest0[3][1:0]};
    wire [2:0] a1_diag_index = {c_dest1[3][4], c_dest1[3][1:0]};
    wire [3:0] a0_upper = upper_index(c_dest0[3]);
    wire [3:0] a1_upper = upper_index(c_dest1[3]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 8; entry = entry + 1)
                an_diag[entry] <= 24'sd0;
            for (entry = 0; entry < 12; entry = entry + 1) begin
                an_re[entry] <= 24'sd0;
                an_im[entry] <= 24'sd0;
            end
        end else if (write_a) begin
            if (a0_diagonal) begin
                an_diag[a0_diag_index] <= a0_re[23:0];
            end else begin
                an_re[a0_upper] <= a0_re[23:0];
                an_im[a0_upper] <= a0_im[23:0];
            end
            if (a1_diagonal) begin
                an_diag[a1_diag_index] <= a1_re[23:0];
            end else begin
                an_re[a1_upper] <= a1_re[23:0];
                an_im[a1_upper] <= a1_im[23:0];
            end
        end
    end

    // next eigenbases, loaded from memory and corrected in place
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 32; entry = entry + 1) begin
                vn_re[entry] <= 16'sd0;
                vn_im[entry] <= 16'sd0;
            end
        end else if (v_load_valid) begin
            vn_re[{v_load_side, v_load_word[2:1], v_load_word[0], 1'b0}] <= v_load_data[15:0];
            vn_im[{v_load_side, v_load_word[2:1], v_load_word[0], 1'b0}] <= v_load_data[31:16];
            vn_re[{v_load_side, v_load_word[2:1], v_load_word[0], 1'b1}] <= v_load_data[47:32];
            vn_im[{v_load_side, v_load_word[2:1], v_load_word[0], 1'b1}] <= v_load_data[63:48];
        end else if (write_fix) begin
            vn_re[c_dest0[3]] <= fix0_re[15:0];
            vn_im[c_dest0[3]] <= fix0_im[15:0];
            vn_re[c_dest1[3]] <= fix1_re[15:0];
            vn_im[c_dest1[3]] <= fix1_im[15:0];
        end
    end

    // outputs
    genvar out_index;
    generate
        for (out_index = 0; out_index < 8; out_index = out_index + 1) begin : g_diag_out
            assign next_diag[24*(out_index & 3) + 96*(out_index >> 2) +: 24] = an_diag[out_index];
        end
        for (out_index = 0; out_index < 12; out_index = out_index + 1) begin : g_off_out
            assign next_off[48*out_index +: 24] = an_re[out_index];
            assign next_off[48*out_index + 24 +: 24] = an_im[out_index];
        end
        for (out_index = 0; out_index < 32; out_index = out_index + 1) begin : g_v_out
            assign next_v[32*out_index +: 16] = vn_re[out_index];
            assign next_v[32*out_index + 16 +: 16] = vn_im[out_index];
        end
    endgenerate

endmodule
