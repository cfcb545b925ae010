// Jacobi warm-start transform of the next subband on two complex MACs. From the
// stored eigenbases and the block-normalized leakage G it forms B = V^H G (rx)
// or V^H G^H (tx), block-normalizes B and takes A = B B^H. The eigenbasis words
// stream from the memories, each read three cycles ahead of its use. On one
// column pair of one side per pass it also makes a first-order orthonormality
// correction of those two columns, which replace the stored ones when the sweep
// loads that eigenbasis.
module fbc_jacobi_transform (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_enable,
    input  wire          g_load_valid,
    input  wire [1:0]    g_load_row,
    input  wire [127:0]  g_load_data,
    output wire          v_read,
    output wire          v_read_side,
    output wire [2:0]    v_read_word,
    input  wire [63:0]   v_stream_rx,
    input  wire [63:0]   v_stream_tx,
    input  wire          load_valid,
    input  wire          load_side,
    input  wire [2:0]    load_word,
    input  wire [63:0]   load_data,
    output wire [63:0]   load_corrected,
    input  wire          start,
    input  wire          correct_side,
    input  wire [2:0]    correct_pair,
    output wire          busy,
    output wire          g_released,
    output wire          finished,
    output wire          rx_ready,
    output wire [95:0]   next_diag,
    output wire [287:0]  next_off
);

    localparam [7:0] LAST_ISSUE = 8'd129;
    localparam [7:0] FINISH = 8'd133;

    // schedule counter
    reg       running;
    reg [7:0] count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count <= 8'd0;
        end else if (start) begin
            running <= 1'b1;
            count <= 8'd0;
        end else if (running) begin
            if (count == FINISH)
                running <= 1'b0;
            count <= count + 8'd1;
        end
    end

    assign busy = running;
    assign g_released = running && (count == 8'd90);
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
    genvar  row;

    generate
        for (row = 0; row < 4; row = row + 1) begin : g_g_row
            wire row_clk;

            fbc_clock_gate u_gate (
                .clk         (clk),
                .enable      (g_load_valid && (g_load_row == row)),
                .test_enable (test_enable),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk or negedge rst_n) begin
                if (!rst_n) begin
                    for (entry = 0; entry < 4; entry = entry + 1) begin
                        g_re[4*row + entry] <= 16'sd0;
                        g_im[4*row + entry] <= 16'sd0;
                    end
                end else begin
                    for (entry = 0; entry < 4; entry = entry + 1) begin
                        g_re[4*row + entry] <= g_load_data[32*entry +: 16];
                        g_im[4*row + entry] <= g_load_data[32*entry + 16 +: 16];
                    end
                end
            end
        end
    endgenerate

    wire g_mask_clk;

    fbc_clock_gate u_g_mask_gate (
        .clk         (clk),
        .enable      (g_load_valid),
        .test_enable (test_enable),
        .gated_clk   (g_mask_clk)
    );

    always @(posedge g_mask_clk or negedge rst_n) begin
        if (!rst_n)
            g_mask <= 15'd0;
        else if (g_load_row == 2'd0)
            g_mask <= row_mask;
        else
            g_mask <= g_mask | row_mask;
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

    // Phase decode. Results land four cycles after their issue, so A follows B
    // and the correction follows the Gram terms with a gap. Both sides' A go to
    // one next bank, so the transmit A is issued last: its first result lands
    // at count 114, after the receive A has gone to the sweep.
    wire       phase_rx_b = (count >= 8'd3) && (count < 8'd35);
    wire       phase_rx_a = (count >= 8'd38) && (count < 8'd58);
    wire       phase_tx_b = (count >= 8'd58) && (count < 8'd90);
    wire       phase_gram = (count >= 8'd90) && (count < 8'd98);
    wire       phase_fix = (count >= 8'd102) && (count < 8'd110);
    wire       phase_tx_a = (count >= 8'd110) && (count < 8'd130);
    wire       phase_b = phase_rx_b || phase_tx_b;
    wire       phase_a = phase_rx_a || phase_tx_a;
    wire       issuing = running && (count <= LAST_ISSUE);
    wire [7:0] b_offset = phase_tx_b ? (count - 8'd58) : (count - 8'd3);
    wire [7:0] a_offset = phase_tx_a ? (count - 8'd110) : (count - 8'd38);
    wire [7:0] gram_offset = count - 8'd90;
    wire [7:0] fix_offset = count - 8'd102;
    wire [2:0] a_slot = a_offset[4:2];
    wire       unused_offset = |{b_offset[7:5], a_offset[7:5], gram_offset[7:3], fix_offset[7:1]};

    // eigenbasis reads, word {row, half} in the order of the B phases
    wire       read_rx = running && (count < 8'd32);
    wire       read_tx = running && (count >= 8'd55) && (count < 8'd87);
    wire [7:0] read_offset = read_tx ? (count - 8'd55) : count;
    wire       unused_read = |{read_offset[7:5], read_offset[3:2]};

    assign v_read = read_rx || read_tx;
    assign v_read_side = read_tx;
    assign v_read_word = {read_offset[1:0], read_offset[4]};

    wire [1:0] correct_p;
    wire [1:0] correct_q;
    assign correct_p = (correct_pair <= 3'd2) ? 2'd0 : ((correct_pair <= 3'd4) ? 2'd1 : 2'd2);
    assign correct_q = (correct_pair == 3'd0) ? 2'd1 : ((correct_pair == 3'd1) || (correct_pair == 3'd3)) ? 2'd2 : 2'd3;

    // Columns p and q of the corrected side, kept from the stream, then corrected
    // in place. Each column is a ring of its four rows with the row in use at
    // entry 0, so no row needs a read multiplexer.
    reg signed [15:0] pair_p_re [0:3];
    reg signed [15:0] pair_p_im [0:3];
    reg signed [15:0] pair_q_re [0:3];
    reg signed [15:0] pair_q_im [0:3];

    // eigenvector operands, streamed word in the B phases, kept columns otherwise
    wire [63:0] stream_word = phase_tx_b ? v_stream_tx : v_stream_rx;

    wire signed [15:0] v0_re = phase_b ? stream_word[15:0] : pair_p_re[0];
    wire signed [15:0] v0_im = phase_b ? stream_word[31:16] : pair_p_im[0];
    wire signed [15:0] v1_re = phase_b ? stream_word[47:32] : pair_q_re[0];
    wire signed [15:0] v1_im = phase_b ? stream_word[63:48] : pair_q_im[0];

    // leakage operand, shifted to the block exponent
    wire [1:0]         b_column = b_offset[3:2];
    wire [3:0]         g_index = phase_tx_b ? {b_column, b_offset[1:0]} : {b_offset[1:0], b_column};
    wire signed [15:0] gn_re = g_re[g_index] <<< g_shift;
    wire signed [15:0] gn_im = g_im[g_index] <<< g_shift;

    // B store, one shift register per row. Each row takes its entries in column
    // order and, in the A phases, turns once every four cycles, so its first
    // entry is always the column being summed.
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

    // Every entry of B lies within b_mask, so a left shift never overflows and
    // a right shift with rounding can only reach 2^15.
    function signed [15:0] normalize_b;
        input signed [17:0] value;
        input signed [3:0]  amount;
        reg          [16:0] shifted;
        reg                 full;
        begin
            case (amount)
                4'sd2: shifted = value[17:1];
                4'sd1: shifted = value[16:0];
                4'sd0: shifted = {value[15:0], 1'b0};
                -4'sd1: shifted = {value[14:0], 2'b0};
                -4'sd2: shifted = {value[13:0], 3'b0};
                -4'sd3: shifted = {value[12:0], 4'b0};
                default: shifted = {value[11:0], 5'b0};
            endcase
            full = !shifted[16] && (&shifted[15:1]);
            normalize_b = shifted[16:1] + {15'd0, shifted[0] && !full};
        end
    endfunction

    // A entries, both MACs share the row of x: slot 0 (0,0) (0,1), slot 1 (0,2)
    // (0,3), slot 2 (1,1) (1,2), slot 3 (2,2) (2,3), slot 4 (1,3) (3,3). MAC 0
    // forms (1,3) as conj(B3) B1, which is the same sum as B1 conj(B3).
    reg [1:0] x_row;
    reg [1:0] y0_row;
    reg [1:0] y1_row;

    always @(*) begin
        case (a_slot)
            3'd0: begin
                x_row = 2'd0;
                y0_row = 2'd0;
                y1_row = 2'd1;
            end
            3'd1: begin
                x_row = 2'd0;
                y0_row = 2'd2;
                y1_row = 2'd3;
            end
            3'd2: begin
                x_row = 2'd1;
                y0_row = 2'd1;
                y1_row = 2'd2;
            end
            3'd3: begin
                x_row = 2'd2;
                y0_row = 2'd2;
                y1_row = 2'd3;
            end
            default: begin
                x_row = 2'd3;
                y0_row = 2'd1;
                y1_row = 2'd3;
            end
        endcase
    end

    wire [1:0]         a_column = a_offset[1:0];
    wire signed [15:0] bx_re = normalize_b(b_re[{x_row, 2'd0}], b_amount);
    wire signed [15:0] bx_im = normalize_b(b_im[{x_row, 2'd0}], b_amount);
    wire signed [15:0] by0_re = normalize_b(b_re[{y0_row, 2'd0}], b_amount);
    wire signed [15:0] by0_im = normalize_b(b_im[{y0_row, 2'd0}], b_amount);
    wire signed [15:0] by1_re = normalize_b(b_re[{y1_row, 2'd0}], b_amount);
    wire signed [15:0] by1_im = normalize_b(b_im[{y1_row, 2'd0}], b_amount);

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
    reg               negate;
    reg               first;
    reg               last;
    reg [2:0]         kind;
    reg [2:0]         dest;

    // kinds of result
    localparam [2:0] KIND_NONE = 3'd0;
    localparam [2:0] KIND_B = 3'd1;
    localparam [2:0] KIND_A = 3'd2;
    localparam [2:0] KIND_NORM = 3'd3;
    localparam [2:0] KIND_CROSS = 3'd4;
    localparam [2:0] KIND_FIX = 3'd5;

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
        negate = 1'b0;
        first = (gram_offset[1:0] == 2'd0);
        last = (gram_offset[1:0] == 2'd3);
        kind = KIND_NONE;
        dest = 3'd0;
        if (phase_b) begin
            conj_y0 = phase_tx_b;
            conj_y1 = phase_tx_b;
            first = (b_offset[1:0] == 2'd0);
            last = (b_offset[1:0] == 2'd3);
            kind = KIND_B;
            dest = {2'd0, b_offset[4]};
        end else if (phase_gram) begin
            if (!gram_offset[2]) begin
                y0_re = v0_re;
                y0_im = v0_im;
                y1_re = v1_re;
                y1_im = v1_im;
                kind = KIND_NORM;
            end else begin
                y0_re = v1_re;
                y0_im = v1_im;
                kind = KIND_CROSS;
            end
        end else if (phase_a) begin
            x0_re = bx_re;
            x0_im = bx_im;
            y0_re = by0_re;
            y0_im = by0_im;
            x1_re = bx_re;
            x1_im = bx_im;
            y1_re = by1_re;
            y1_im = by1_im;
            conj_x0 = a_slot == 3'd4;
            conj_y0 = a_slot != 3'd4;
            conj_x1 = 1'b0;
            conj_y1 = 1'b1;
            first = (a_column == 2'd0);
            last = (a_column == 2'd3);
            kind = KIND_A;
            dest = a_slot;
        end else if (phase_fix) begin
            first = ~fix_offset[0];
            last = fix_offset[0];
            kind = KIND_FIX;
            negate = 1'b1;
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
            last = 1'b0;
        end
    end

    // operand registers, with the sums for the three-product form
    wire signed [16:0] x0_sum = {x0_re[15], x0_re} + {x0_im[15], x0_im};
    wire signed [16:0] x1_sum = {x1_re[15], x1_re} + {x1_im[15], x1_im};
    wire signed [16:0] y0_sum = {y0_re[15], y0_re} + {y0_im[15], y0_im};
    wire signed [16:0] y1_sum = {y1_re[15], y1_re} + {y1_im[15], y1_im};
    wire signed [16:0] y0_difference = {y0_im[15], y0_im} - {y0_re[15], y0_re};
    wire signed [16:0] y1_difference = {y1_im[15], y1_im} - {y1_re[15], y1_re};
    wire               single_conj0 = conj_x0 ^ conj_y0;
    wire               single_conj1 = conj_x1 ^ conj_y1;

    reg signed [15:0] f_x0_re;
    reg signed [15:0] f_x0_im;
    reg signed [16:0] f_x0_sum;
    reg signed [15:0] f_y0_re;
    reg signed [16:0] f_sum0_a;
    reg signed [16:0] f_sum0_b;
    reg signed [15:0] f_x1_re;
    reg signed [15:0] f_x1_im;
    reg signed [16:0] f_x1_sum;
    reg signed [15:0] f_y1_re;
    reg signed [16:0] f_sum1_a;
    reg signed [16:0] f_sum1_b;
    reg               f_single_conj0;
    reg               f_single_conj1;
    reg               f_negate0;
    reg               f_negate1;
    reg               f_negate_re;
    reg               f_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_x0_re <= 16'sd0;
            f_x0_im <= 16'sd0;
            f_x0_sum <= 17'sd0;
            f_y0_re <= 16'sd0;
            f_sum0_a <= 17'sd0;
            f_sum0_b <= 17'sd0;
            f_x1_re <= 16'sd0;
            f_x1_im <= 16'sd0;
            f_x1_sum <= 17'sd0;
            f_y1_re <= 16'sd0;
            f_sum1_a <= 17'sd0;
            f_sum1_b <= 17'sd0;
            f_single_conj0 <= 1'b0;
            f_single_conj1 <= 1'b0;
            f_negate0 <= 1'b0;
            f_negate1 <= 1'b0;
            f_negate_re <= 1'b0;
            f_first <= 1'b0;
        end else begin
            f_x0_re <= x0_re;
            f_x0_im <= x0_im;
            f_x0_sum <= x0_sum;
            f_y0_re <= y0_re;
            f_sum0_a <= single_conj0 ? y0_sum : y0_difference;
            f_sum0_b <= single_conj0 ? y0_difference : y0_sum;
            f_x1_re <= x1_re;
            f_x1_im <= x1_im;
            f_x1_sum <= x1_sum;
            f_y1_re <= y1_re;
            f_sum1_a <= single_conj1 ? y1_sum : y1_difference;
            f_sum1_b <= single_conj1 ? y1_difference : y1_sum;
            f_single_conj0 <= single_conj0;
            f_single_conj1 <= single_conj1;
            f_negate0 <= conj_x0 ^ negate;
            f_negate1 <= conj_x1 ^ negate;
            f_negate_re <= negate;
            f_first <= first;
        end
    end

    // result control, three stages to line up with the accumulators
    reg [2:0] c_kind [1:3];
    reg       c_last [1:3];
    reg [2:0] c_dest [1:3];

    integer stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 1; stage <= 3; stage = stage + 1) begin
                c_kind[stage] <= KIND_NONE;
                c_last[stage] <= 1'b0;
                c_dest[stage] <= 3'd0;
            end
        end else begin
            c_kind[1] <= kind;
            c_last[1] <= last;
            c_dest[1] <= dest;
            for (stage = 2; stage <= 3; stage = stage + 1) begin
                c_kind[stage] <= c_kind[stage - 1];
                c_last[stage] <= c_last[stage - 1];
                c_dest[stage] <= c_dest[stage - 1];
            end
        end
    end

    // Rounding constants, in the cycle after first. The correction sums the
    // negated products from 2^16 u + 2^15 - 1 for its entry u, which stands at
    // entry 3 of the kept columns then. For any integer P,
    // u - floor((P + 2^15) / 2^16) = floor((2^16 u - P + 2^15 - 1) / 2^16),
    // so the corrected entry is the rounded sum itself.
    wire               fix_start = c_kind[2] == KIND_FIX;
    wire signed [35:0] start_im =
        (c_kind[2] == KIND_B) ? 36'sd8192 :
        (c_kind[2] == KIND_A) ? 36'sd512 :
        36'sd4096;
    wire signed [35:0] start_re = (c_kind[2] == KIND_NORM) ? (36'sd4096 - 36'sd268435456) : start_im;
    wire signed [35:0] start0_re = fix_start ? {{4{pair_p_re[3][15]}}, pair_p_re[3], 16'h7fff} : start_re;
    wire signed [35:0] start0_im = fix_start ? {{4{pair_p_im[3][15]}}, pair_p_im[3], 16'h7fff} : start_im;
    wire signed [35:0] start1_re = fix_start ? {{4{pair_q_re[3][15]}}, pair_q_re[3], 16'h7fff} : start_re;
    wire signed [35:0] start1_im = fix_start ? {{4{pair_q_im[3][15]}}, pair_q_im[3], 16'h7fff} : start_im;

    wire signed [35:0] acc0_re;
    wire signed [35:0] acc0_im;
    wire signed [35:0] acc1_re;
    wire signed [35:0] acc1_im;

    fbc_jacobi_cmac u_mac0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .x_re      (f_x0_re),
        .x_im      (f_x0_im),
        .x_sum     (f_x0_sum),
        .y_re      (f_y0_re),
        .sum_a     (f_sum0_a),
        .sum_b     (f_sum0_b),
        .single_conj (f_single_conj0),
        .negate_im (f_negate0),
        .negate_re (f_negate_re),
        .first     (f_first),
        .start_re  (start0_re),
        .start_im  (start0_im),
        .acc_re    (acc0_re),
        .acc_im    (acc0_im)
    );

    fbc_jacobi_cmac u_mac1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .x_re      (f_x1_re),
        .x_im      (f_x1_im),
        .x_sum     (f_x1_sum),
        .y_re      (f_y1_re),
        .sum_a     (f_sum1_a),
        .sum_b     (f_sum1_b),
        .single_conj (f_single_conj1),
        .negate_im (f_negate1),
        .negate_re (f_negate_re),
        .first     (f_first),
        .start_re  (start1_re),
        .start_im  (start1_im),
        .acc_re    (acc1_re),
        .acc_im    (acc1_im)
    );

    wire write_b = (c_kind[3] == KIND_B) && c_last[3];
    wire write_a = (c_kind[3] == KIND_A) && c_last[3];
    wire write_norm = (c_kind[3] == KIND_NORM) && c_last[3];
    wire write_cross = (c_kind[3] == KIND_CROSS) && c_last[3];
    wire write_fix = (c_kind[3] == KIND_FIX) && c_last[3];

    // Rounding of results: B by 14 bits to 18, A by 10 bits to 24, the Gram
    // terms by 13 bits to 16 (the norms less 2^28), the corrected entries by
    // 16 bits. The accumulators start from the rounding constant. A finished
    // sum is below 2^33 + 2^28, so 35 bits of it and 25 bits after the shift
    // carry every result.
    function signed [24:0] round_result;
        input signed [35:0] value;
        input [2:0]         result_kind;
        begin
            case (result_kind)
                KIND_B: round_result = $signed(value[34:14]);
                KIND_A: round_result = $signed(value[34:10]);
                KIND_FIX: round_result = $signed(value[34:16]);
                default: round_result = $signed(value[34:13]);
            endcase
        end
    endfunction

    function signed [23:0] clamp_result;
        input signed [24:0] value;
        input [2:0]         result_kind;
        reg                 fits;
        reg   signed [23:0] top;
        begin
            case (result_kind)
                KIND_B: begin
                    fits = value[24:17] == {8{value[24]}};
                    top = 24'sd131071;
                end
                KIND_A: begin
                    fits = value[24:23] == {2{value[24]}};
                    top = 24'sd8388607;
                end
                default: begin
                    fits = value[24:15] == {10{value[24]}};
                    top = 24'sd32767;
                end
            endcase
            if (fits)
                clamp_result = value[23:0];
            else if (value[24])
                clamp_result = ~top;
            else
                clamp_result = top;
        end
    endfunction

    wire signed [24:0] rounded0_re = round_result(acc0_re, c_kind[3]);
    wire signed [24:0] rounded0_im = round_result(acc0_im, c_kind[3]);
    wire signed [24:0] rounded1_re = round_result(acc1_re, c_kind[3]);
    wire signed [24:0] rounded1_im = round_result(acc1_im, c_kind[3]);
    wire               unused_accumulators = |{acc0_re[35], acc0_im[35], acc1_re[35], acc1_im[35],
                                               acc0_re[9:0], acc0_im[9:0], acc1_re[9:0], acc1_im[9:0]};

    wire signed [23:0] result0_re = clamp_result(rounded0_re, c_kind[3]);
    wire signed [23:0] result0_im = clamp_result(rounded0_im, c_kind[3]);
    wire signed [23:0] result1_re = clamp_result(rounded1_re, c_kind[3]);
    wire signed [23:0] result1_im = clamp_result(rounded1_im, c_kind[3]);

    // B store
    wire [16:0] b_write_mask =
        (result0_re[16:0] ^ {17{result0_re[17]}}) | (result0_im[16:0] ^ {17{result0_im[17]}}) |
        (result1_re[16:0] ^ {17{result1_re[17]}}) | (result1_im[16:0] ^ {17{result1_im[17]}});
    wire        b_turn = phase_a && issuing;
    wire        unused_result = |{result0_re[23:18], result0_im[23:18], result1_re[23:18], result1_im[23:18]};

    // one gated clock per half of the rows, which shift together
    genvar half;

    generate
        for (half = 0; half < 2; half = half + 1) begin : g_b_half
            wire half_clk;

            fbc_clock_gate u_gate (
                .clk         (clk),
                .enable      (b_turn || (write_b && (c_dest[3][0] == half))),
                .test_enable (test_enable),
                .gated_clk   (half_clk)
            );

            always @(posedge half_clk or negedge rst_n) begin
                if (!rst_n) begin
                    for (entry = 8*half; entry < 8*half + 8; entry = entry + 1) begin
                        b_re[entry] <= 18'sd0;
                        b_im[entry] <= 18'sd0;
                    end
                end else begin
                    for (entry = 8*half; entry < 8*half + 8; entry = entry + 1) begin
                        if (entry[1:0] != 2'd3) begin
                            b_re[entry] <= b_re[entry + 1];
                            b_im[entry] <= b_im[entry + 1];
                        end else if (b_turn) begin
                            b_re[entry] <= b_re[entry - 3];
                            b_im[entry] <= b_im[entry - 3];
                        end else if (entry[2]) begin
                            b_re[entry] <= result1_re[17:0];
                            b_im[entry] <= result1_im[17:0];
                        end else begin
                            b_re[entry] <= result0_re[17:0];
                            b_im[entry] <= result0_im[17:0];
                        end
                    end
                end
            end
        end
    endgenerate

    wire b_clear = running && ((count == 8'd3) || (count == 8'd58));
    wire b_mask_clk;

    fbc_clock_gate u_b_mask_gate (
        .clk         (clk),
        .enable      (b_clear || write_b),
        .test_enable (test_enable),
        .gated_clk   (b_mask_clk)
    );

    always @(posedge b_mask_clk or negedge rst_n) begin
        if (!rst_n)
            b_mask <= 17'd0;
        else if (b_clear)
            b_mask <= 17'd0;
        else
            b_mask <= b_mask | b_write_mask;
    end

    // correction coefficients
    wire norm_clk;
    wire cross_clk;

    fbc_clock_gate u_norm_gate (
        .clk         (clk),
        .enable      (write_norm),
        .test_enable (test_enable),
        .gated_clk   (norm_clk)
    );

    fbc_clock_gate u_cross_gate (
        .clk         (clk),
        .enable      (write_cross),
        .test_enable (test_enable),
        .gated_clk   (cross_clk)
    );

    always @(posedge norm_clk or negedge rst_n) begin
        if (!rst_n) begin
            k_p <= 16'sd0;
            k_q <= 16'sd0;
        end else begin
            k_p <= result0_re[15:0];
            k_q <= result1_re[15:0];
        end
    end

    always @(posedge cross_clk or negedge rst_n) begin
        if (!rst_n) begin
            h_re <= 16'sd0;
            h_im <= 16'sd0;
        end else begin
            h_re <= result0_re[15:0];
            h_im <= result0_im[15:0];
        end
    end

    // next covariance of one side, upper entries in pair order
    reg signed [23:0] an_diag [0:3];
    reg signed [23:0] an_re [0:5];
    reg signed [23:0] an_im [0:5];
    reg               rx_written;

    wire [2:0] a_slot_done = c_dest[3];

    // one gated clock per slot
    wire [4:0] slot_clk;
    genvar     slot;

    generate
        for (slot = 0; slot < 5; slot = slot + 1) begin : g_a_slot
            fbc_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_a && (a_slot_done == slot)),
                .test_enable (test_enable),
                .gated_clk   (slot_clk[slot])
            );
        end
    endgenerate

    always @(posedge slot_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            an_diag[0] <= 24'sd0;
            an_re[0] <= 24'sd0;
            an_im[0] <= 24'sd0;
        end else begin
            an_diag[0] <= result0_re;
            an_re[0] <= result1_re;
            an_im[0] <= result1_im;
        end
    end

    always @(posedge slot_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            an_re[1] <= 24'sd0;
            an_im[1] <= 24'sd0;
            an_re[2] <= 24'sd0;
            an_im[2] <= 24'sd0;
        end else begin
            an_re[1] <= result0_re;
            an_im[1] <= result0_im;
            an_re[2] <= result1_re;
            an_im[2] <= result1_im;
        end
    end

    always @(posedge slot_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            an_diag[1] <= 24'sd0;
            an_re[3] <= 24'sd0;
            an_im[3] <= 24'sd0;
        end else begin
            an_diag[1] <= result0_re;
            an_re[3] <= result1_re;
            an_im[3] <= result1_im;
        end
    end

    always @(posedge slot_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            an_diag[2] <= 24'sd0;
            an_re[5] <= 24'sd0;
            an_im[5] <= 24'sd0;
        end else begin
            an_diag[2] <= result0_re;
            an_re[5] <= result1_re;
            an_im[5] <= result1_im;
        end
    end

    always @(posedge slot_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            an_re[4] <= 24'sd0;
            an_im[4] <= 24'sd0;
            an_diag[3] <= 24'sd0;
        end else begin
            an_re[4] <= result0_re;
            an_im[4] <= result0_im;
            an_diag[3] <= result1_re;
        end
    end

    // the receive A is complete until the transmit A starts to land
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rx_written <= 1'b0;
        else if (write_a && (count >= 8'd110))
            rx_written <= 1'b0;
        else if (write_a && (a_slot_done == 3'd4))
            rx_written <= 1'b1;
        else if (start)
            rx_written <= 1'b0;
    end

    assign rx_ready = rx_written;

    // Kept columns. The stream pushes rows 0 to 3 in at entry 3. The rings turn
    // once a cycle for the Gram terms, so row r is at entry 0 at count 90 + r
    // and 94 + r. In the correction they turn after every odd count from 103
    // to 117: the operands of row r are at entry 0 at counts 102 + 2r and
    // 103 + 2r, its unchanged entries at entry 3 at 104 + 2r, and its result
    // is written into entry 2 at 106 + 2r. The sweep's load of the corrected side turns them
    // after each odd word. Each pass ends on row 0 at entry 0.
    wire       keep_word = phase_b && (phase_tx_b == correct_side) && (b_offset[3:2] == 2'd0);
    wire       keep_p = keep_word && (correct_p[1] == b_offset[4]);
    wire       keep_q = keep_word && (correct_q[1] == b_offset[4]);
    wire       load_corrected_side = load_side == correct_side;
    wire       fix_turn = running && (count >= 8'd103) && (count <= 8'd117) && count[0];
    wire       load_turn = load_valid && load_corrected_side && load_word[0];
    wire       pair_turn = phase_gram || fix_turn || load_turn;
    wire       p_shift = pair_turn || keep_p;
    wire       q_shift = pair_turn || keep_q;
    wire [31:0] stream_p = correct_p[0] ? stream_word[63:32] : stream_word[31:0];
    wire [31:0] stream_q = correct_q[0] ? stream_word[63:32] : stream_word[31:0];
    wire       p_clk;
    wire       q_clk;
    wire       p_write_clk;
    wire       q_write_clk;

    fbc_clock_gate u_p_gate (
        .clk         (clk),
        .enable      (p_shift),
        .test_enable (test_enable),
        .gated_clk   (p_clk)
    );

    fbc_clock_gate u_q_gate (
        .clk         (clk),
        .enable      (q_shift),
        .test_enable (test_enable),
        .gated_clk   (q_clk)
    );

    fbc_clock_gate u_p_write_gate (
        .clk         (clk),
        .enable      (p_shift || write_fix),
        .test_enable (test_enable),
        .gated_clk   (p_write_clk)
    );

    fbc_clock_gate u_q_write_gate (
        .clk         (clk),
        .enable      (q_shift || write_fix),
        .test_enable (test_enable),
        .gated_clk   (q_write_clk)
    );

    always @(posedge p_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_p_re[0] <= 16'sd0;
            pair_p_im[0] <= 16'sd0;
            pair_p_re[1] <= 16'sd0;
            pair_p_im[1] <= 16'sd0;
            pair_p_re[3] <= 16'sd0;
            pair_p_im[3] <= 16'sd0;
        end else begin
            pair_p_re[0] <= pair_p_re[1];
            pair_p_im[0] <= pair_p_im[1];
            pair_p_re[1] <= pair_p_re[2];
            pair_p_im[1] <= pair_p_im[2];
            pair_p_re[3] <= keep_p ? stream_p[15:0] : pair_p_re[0];
            pair_p_im[3] <= keep_p ? stream_p[31:16] : pair_p_im[0];
        end
    end

    always @(posedge p_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_p_re[2] <= 16'sd0;
            pair_p_im[2] <= 16'sd0;
        end else if (write_fix) begin
            pair_p_re[2] <= result0_re[15:0];
            pair_p_im[2] <= result0_im[15:0];
        end else begin
            pair_p_re[2] <= pair_p_re[3];
            pair_p_im[2] <= pair_p_im[3];
        end
    end

    always @(posedge q_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_q_re[0] <= 16'sd0;
            pair_q_im[0] <= 16'sd0;
            pair_q_re[1] <= 16'sd0;
            pair_q_im[1] <= 16'sd0;
            pair_q_re[3] <= 16'sd0;
            pair_q_im[3] <= 16'sd0;
        end else begin
            pair_q_re[0] <= pair_q_re[1];
            pair_q_im[0] <= pair_q_im[1];
            pair_q_re[1] <= pair_q_re[2];
            pair_q_im[1] <= pair_q_im[2];
            pair_q_re[3] <= keep_q ? stream_q[15:0] : pair_q_re[0];
            pair_q_im[3] <= keep_q ? stream_q[31:16] : pair_q_im[0];
        end
    end

    always @(posedge q_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_q_re[2] <= 16'sd0;
            pair_q_im[2] <= 16'sd0;
        end else if (write_fix) begin
            pair_q_re[2] <= result1_re[15:0];
            pair_q_im[2] <= result1_im[15:0];
        end else begin
            pair_q_re[2] <= pair_q_re[3];
            pair_q_im[2] <= pair_q_im[3];
        end
    end

    // eigenbasis word for the sweep, with the corrected columns put in
    wire [1:0]  load_low = {load_word[0], 1'b0};
    wire [1:0]  load_high = {load_word[0], 1'b1};
    wire [31:0] kept_p = {pair_p_im[0], pair_p_re[0]};
    wire [31:0] kept_q = {pair_q_im[0], pair_q_re[0]};
    wire [31:0] load_entry_low =
        (load_corrected_side && (load_low == correct_p)) ? kept_p :
        (load_corrected_side && (load_low == correct_q)) ? kept_q :
        load_data[31:0];
    wire [31:0] load_entry_high =
        (load_corrected_side && (load_high == correct_p)) ? kept_p :
        (load_corrected_side && (load_high == correct_q)) ? kept_q :
        load_data[63:32];

    assign load_corrected = {load_entry_high, load_entry_low};

    // outputs
    genvar out_index;
    generate
        for (out_index = 0; out_index < 4; out_index = out_index + 1) begin : g_diag_out
            assign next_diag[24*out_index +: 24] = an_diag[out_index];
        end
        for (out_index = 0; out_index < 6; out_index = out_index + 1) begin : g_off_out
            assign next_off[48*out_index +: 24] = an_re[out_index];
            assign next_off[48*out_index + 24 +: 24] = an_im[out_index];
        end
    endgenerate

endmodule
