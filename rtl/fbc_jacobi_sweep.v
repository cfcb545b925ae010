// Jacobi sweep: the working covariances and eigenbases of both sides and the
// loop around the angle unit and the rotator. A pivot goes from the register
// file straight into the angle unit. Its diagonal step is written 7 cycles
// later, and its coefficients start the rotator 10 cycles later, which fetches
// the two rows of A that the next pivot of that side reads, then the
// eigenvector rows, one entry a cycle, and writes each two cycles after its
// fetch. The last write of a rotation comes 23 cycles after its pivot read.
module fbc_jacobi_sweep (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            test_enable,
    input  wire            swap_valid,
    input  wire            swap_side,
    input  wire [95:0]     next_diag,
    input  wire [287:0]    next_off,
    input  wire            v_load_valid,
    input  wire            v_load_side,
    input  wire [2:0]      v_load_word,
    input  wire [63:0]     v_load_data,
    input  wire            pivot_valid,
    input  wire            pivot_side,
    input  wire [2:0]      pivot_index,
    output wire [191:0]    work_diag,
    input  wire [1:0]      row_read,
    input  wire [1:0]      row_index,
    output wire [127:0]    v_row
);

    // register files, diagonal at side*4+i, upper entries at side*6+pair, V at side*16+4*row+column
    reg signed [23:0] diag [0:7];
    reg signed [23:0] off_re [0:11];
    reg signed [23:0] off_im [0:11];
    reg signed [15:0] v_re [0:31];
    reg signed [15:0] v_im [0:31];

    function [1:0] pair_p;
        input [2:0] index;
        begin
            case (index)
                3'd0: pair_p = 2'd0;
                3'd1: pair_p = 2'd0;
                3'd2: pair_p = 2'd0;
                3'd3: pair_p = 2'd1;
                3'd4: pair_p = 2'd1;
                default: pair_p = 2'd2;
            endcase
        end
    endfunction

    function [1:0] pair_q;
        input [2:0] index;
        begin
            case (index)
                3'd0: pair_q = 2'd1;
                3'd1: pair_q = 2'd2;
                3'd2: pair_q = 2'd3;
                3'd3: pair_q = 2'd2;
                3'd4: pair_q = 2'd3;
                default: pair_q = 2'd3;
            endcase
        end
    endfunction

    function [2:0] pair_of;
        input [1:0] low;
        input [1:0] high;
        begin
            case ({low, high})
                4'b0001: pair_of = 3'd0;
                4'b0010: pair_of = 3'd1;
                4'b0011: pair_of = 3'd2;
                4'b0110: pair_of = 3'd3;
                4'b0111: pair_of = 3'd4;
                default: pair_of = 3'd5;
            endcase
        end
    endfunction

    function [23:0] pick_pair;
        input [143:0] entries;
        input [2:0]   index;
        begin
            case (index)
                3'd0: pick_pair = entries[23:0];
                3'd1: pick_pair = entries[47:24];
                3'd2: pick_pair = entries[71:48];
                3'd3: pick_pair = entries[95:72];
                3'd4: pick_pair = entries[119:96];
                default: pick_pair = entries[143:120];
            endcase
        end
    endfunction

    // pivot read
    wire [2:0] pivot_p_index = {pivot_side, pair_p(pivot_index)};
    wire [2:0] pivot_q_index = {pivot_side, pair_q(pivot_index)};
    wire signed [23:0] pivot_b_re;
    wire signed [23:0] pivot_b_im;

    // Diagonal read ports, shared by the pivot read and the diagonal step.
    // Pivots come at tau 1 + 12k and steps 7 cycles after them, so the two
    // never meet, and no swap lands on a side between its pivot and step.
    wire [2:0]         delta_p_index;
    wire [2:0]         delta_q_index;
    wire               delta_valid;
    wire [2:0]         diag_p_index = delta_valid ? delta_p_index : pivot_p_index;
    wire [2:0]         diag_q_index = delta_valid ? delta_q_index : pivot_q_index;
    wire signed [23:0] diag_p = diag[diag_p_index];
    wire signed [23:0] diag_q = diag[diag_q_index];

    // angle unit
    wire [3:0]         delta_tag;
    wire signed [29:0] delta;
    wire               coef_valid;
    wire [3:0]         coef_tag;
    wire signed [16:0] coef_c_minus;
    wire signed [16:0] coef_sigma_re;
    wire signed [16:0] coef_sigma_im;

    fbc_jacobi_angle u_angle (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (pivot_valid),
        .in_tag      ({pivot_side, pivot_index}),
        .in_a        (diag_p),
        .in_d        (diag_q),
        .in_b_re     (pivot_b_re),
        .in_b_im     (pivot_b_im),
        .delta_valid (delta_valid),
        .delta_tag   (delta_tag),
        .delta       (delta),
        .coef_valid  (coef_valid),
        .coef_tag    (coef_tag),
        .c_minus     (coef_c_minus),
        .sigma_re    (coef_sigma_re),
        .sigma_im    (coef_sigma_im)
    );

    // diagonal step
    assign             delta_p_index = {delta_tag[3], pair_p(delta_tag[2:0])};
    assign             delta_q_index = {delta_tag[3], pair_q(delta_tag[2:0])};
    wire [3:0]         delta_off_index = delta_tag[3] ? (4'd6 + {1'b0, delta_tag[2:0]}) : {1'b0, delta_tag[2:0]};
    wire signed [30:0] diag_p_wide = {{7{diag_p[23]}}, diag_p} - {delta[29], delta};
    wire signed [30:0] diag_q_wide = {{7{diag_q[23]}}, diag_q} + {delta[29], delta};

    function signed [23:0] saturate24;
        input signed [30:0] value;
        begin
            if (value > 31'sd8388607)
                saturate24 = 24'sd8388607;
            else if (value < -31'sd8388608)
                saturate24 = -24'sd8388608;
            else
                saturate24 = value[23:0];
        end
    endfunction

    wire signed [23:0] diag_p_new = saturate24(diag_p_wide);
    wire signed [23:0] diag_q_new = saturate24(diag_q_wide);

    // rotator sequence
    // The first fetch is in the cycle the coefficients arrive. The angle unit
    // holds them until the next pivot's, 12 cycles on.
    reg       sequence_active;
    reg [3:0] sequence_count;
    reg       sequence_held_side;
    reg [2:0] sequence_held_index;

    wire       sequence_valid = coef_valid || sequence_active;
    wire [3:0] sequence_step = coef_valid ? 4'd0 : sequence_count;
    wire       sequence_side = coef_valid ? coef_tag[3] : sequence_held_side;
    wire [2:0] sequence_index = coef_valid ? coef_tag[2:0] : sequence_held_index;
    wire [3:0] last_step = (sequence_index == 3'd5) ? 4'd7 : 4'd11;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_active <= 1'b0;
            sequence_count <= 4'd0;
            sequence_held_side <= 1'b0;
            sequence_held_index <= 3'd0;
        end else begin
            if (coef_valid) begin
                sequence_held_side <= coef_tag[3];
                sequence_held_index <= coef_tag[2:0];
            end
            if (sequence_valid) begin
                sequence_active <= sequence_step != last_step;
                sequence_count <= sequence_step + 4'd1;
            end
        end
    end

    // Steps take the rows of A in the order the next pivot needs them, then V rows 0 to 3.
    reg       step_is_a;
    reg [1:0] step_row;
    reg       step_first;
    reg [2:0] v_step;

    always @(*) begin
        step_is_a = (sequence_index != 3'd5) && (sequence_step < 4'd4);
        v_step = (sequence_index == 3'd5) ? sequence_step[2:0] : (sequence_step[2:0] - 3'd4);
        step_row = v_step[2:1];
        step_first = ~v_step[0];
        if (step_is_a) begin
            step_first = ~sequence_step[0];
            case (sequence_index)
                3'd0: step_row = sequence_step[1] ? 2'd3 : 2'd2;
                3'd1: step_row = sequence_step[1] ? 2'd1 : 2'd3;
                3'd2: step_row = sequence_step[1] ? 2'd2 : 2'd1;
                3'd3: step_row = sequence_step[1] ? 2'd0 : 2'd3;
                default: begin
                    step_row = sequence_step[1] ? 2'd0 : 2'd2;
                    if (!sequence_step[1])
                        step_first = sequence_step[0];
                end
            endcase
        end
    end

    // operand fetch
    wire [1:0] sequence_p = pair_p(sequence_index);
    wire [1:0] sequence_q = pair_q(sequence_index);
    wire [1:0] self_column = step_first ? sequence_p : sequence_q;
    wire [1:0] other_column = step_first ? sequence_q : sequence_p;

    // Row ports, one per side. The write-back and weights read a side
    // (row_read) only in cycles where the rotator fetches no V row of that
    // side, so the two can share the port of each side.
    wire [1:0]   rx_select = row_read[0] ? row_index : step_row;
    wire [1:0]   tx_select = row_read[1] ? row_index : step_row;
    wire [127:0] rx_row;
    wire [127:0] tx_row;

    genvar row_column;
    generate
        for (row_column = 0; row_column < 4; row_column = row_column + 1) begin : g_row
            assign rx_row[32*row_column +: 16] = v_re[{1'b0, rx_select, row_column[1:0]}];
            assign rx_row[32*row_column + 16 +: 16] = v_im[{1'b0, rx_select, row_column[1:0]}];
            assign tx_row[32*row_column +: 16] = v_re[{1'b1, tx_select, row_column[1:0]}];
            assign tx_row[32*row_column + 16 +: 16] = v_im[{1'b1, tx_select, row_column[1:0]}];
        end
    endgenerate

    assign v_row = row_read[1] ? tx_row : rx_row;

    wire [127:0]       fetch_row = sequence_side ? tx_row : rx_row;
    wire signed [15:0] v_self_re = fetch_row[32*self_column +: 16];
    wire signed [15:0] v_self_im = fetch_row[32*self_column + 16 +: 16];
    wire signed [15:0] v_other_re = fetch_row[32*other_column +: 16];
    wire signed [15:0] v_other_im = fetch_row[32*other_column + 16 +: 16];

    wire       self_swapped = step_row > self_column;
    wire       other_swapped = step_row > other_column;
    wire [2:0] self_pair = self_swapped ? pair_of(self_column, step_row) : pair_of(step_row, self_column);
    wire [2:0] other_pair = other_swapped ? pair_of(other_column, step_row) : pair_of(step_row, other_column);

    // Upper-entry read ports, two per side. The pivot read of a side takes
    // the first port of that side, since the rotator then fetches the other
    // side or nothing: a side's A fetches run from 10 to 13 cycles after its
    // pivot, and the other side's pivot comes 12 cycles after it.
    wire [2:0]         rx_first_pair = (sequence_valid && !sequence_side) ? self_pair : pivot_index;
    wire [2:0]         tx_first_pair = (sequence_valid && sequence_side) ? self_pair : pivot_index;
    wire [143:0]       rx_re = {off_re[5], off_re[4], off_re[3], off_re[2], off_re[1], off_re[0]};
    wire [143:0]       rx_im = {off_im[5], off_im[4], off_im[3], off_im[2], off_im[1], off_im[0]};
    wire [143:0]       tx_re = {off_re[11], off_re[10], off_re[9], off_re[8], off_re[7], off_re[6]};
    wire [143:0]       tx_im = {off_im[11], off_im[10], off_im[9], off_im[8], off_im[7], off_im[6]};
    wire signed [23:0] rx_first_re = pick_pair(rx_re, rx_first_pair);
    wire signed [23:0] rx_first_im = pick_pair(rx_im, rx_first_pair);
    wire signed [23:0] tx_first_re = pick_pair(tx_re, tx_first_pair);
    wire signed [23:0] tx_first_im = pick_pair(tx_im, tx_first_pair);
    wire signed [23:0] rx_second_re = pick_pair(rx_re, other_pair);
    wire signed [23:0] rx_second_im = pick_pair(rx_im, other_pair);
    wire signed [23:0] tx_second_re = pick_pair(tx_re, other_pair);
    wire signed [23:0] tx_second_im = pick_pair(tx_im, other_pair);

    assign pivot_b_re = pivot_side ? tx_first_re : rx_first_re;
    assign pivot_b_im = pivot_side ? tx_first_im : rx_first_im;

    function signed [23:0] negate24;
        input signed [23:0] value;
        begin
            if (value == -24'sd8388608)
                negate24 = 24'sd8388607;
            else
                negate24 = -value;
        end
    endfunction

    wire signed [23:0] a_self_re = sequence_side ? tx_first_re : rx_first_re;
    wire signed [23:0] a_self_im_stored = sequence_side ? tx_first_im : rx_first_im;
    wire signed [23:0] a_self_im = self_swapped ? negate24(a_self_im_stored) : a_self_im_stored;
    wire signed [23:0] a_other_re = sequence_side ? tx_second_re : rx_second_re;
    wire signed [23:0] a_other_im_stored = sequence_side ? tx_second_im : rx_second_im;
    wire signed [23:0] a_other_im = other_swapped ? negate24(a_other_im_stored) : a_other_im_stored;

    wire signed [23:0] self_re = step_is_a ? a_self_re : {{8{v_self_re[15]}}, v_self_re};
    wire signed [23:0] self_im = step_is_a ? a_self_im : {{8{v_self_im[15]}}, v_self_im};
    wire signed [23:0] other_re = step_is_a ? a_other_re : {{8{v_other_re[15]}}, v_other_re};
    wire signed [23:0] other_im = step_is_a ? a_other_im : {{8{v_other_im[15]}}, v_other_im};

    // write target {side, A, conjugated, 0, row, column}
    wire [7:0] step_target = {sequence_side, step_is_a, self_swapped, 1'b0, step_row, self_column};

    wire               rotated_valid;
    wire [7:0]         rotated_target;
    wire signed [23:0] rotated_re;
    wire signed [23:0] rotated_im;

    fbc_jacobi_rotator u_rotator (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (sequence_valid),
        .in_target   (step_target),
        .in_first    (step_first),
        .in_narrow   (~step_is_a),
        .in_self_re  (self_re),
        .in_self_im  (self_im),
        .in_other_re (other_re),
        .in_other_im (other_im),
        .c_minus     (coef_c_minus),
        .sigma_re    (coef_sigma_re),
        .sigma_im    (coef_sigma_im),
        .out_valid   (rotated_valid),
        .out_target  (rotated_target),
        .out_re      (rotated_re),
        .out_im      (rotated_im)
    );

    // write-back decode
    wire       write_side = rotated_target[7];
    wire       write_is_a = rotated_target[6];
    wire       write_swapped = rotated_target[5];
    wire [1:0] write_row = rotated_target[3:2];
    wire [1:0] write_column = rotated_target[1:0];
    wire [2:0] write_pair = write_swapped ? pair_of(write_column, write_row) : pair_of(write_row, write_column);
    wire [3:0] write_off_index = write_side ? (4'd6 + {1'b0, write_pair}) : {1'b0, write_pair};
    wire [4:0] write_v_index = {write_side, write_row, write_column};
    wire signed [23:0] write_im = write_swapped ? negate24(rotated_im) : rotated_im;
    wire               unused_target = rotated_target[4];

    // register files, one gated clock per entry, forced on in test mode
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_diag
            wire swap_write = swap_valid && (swap_side == entry[2]);
            wire p_write = delta_valid && (entry[2:0] == delta_p_index);
            wire q_write = delta_valid && (entry[2:0] == delta_q_index);
            wire gated_clk;

            fbc_clock_gate u_gate (
                .clk         (clk),
                .enable      (swap_write || p_write || q_write),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n)
                    diag[entry] <= 24'sd0;
                else if (swap_write)
                    diag[entry] <= next_diag[24*(entry & 3) +: 24];
                else if (p_write)
                    diag[entry] <= diag_p_new;
                else
                    diag[entry] <= diag_q_new;
            end
        end
    endgenerate

    // Upper-entry write data other than a swap: zero when the pivot is
    // cleared, else the rotated entry. Clears come at tau 8 + 12k and A
    // writes at 0 to 3 + 12k, so the two never meet.
    wire [47:0] off_bus = delta_valid ? 48'd0 : {write_im, rotated_re};

    generate
        for (entry = 0; entry < 12; entry = entry + 1) begin : g_off
            wire swap_write = swap_valid && (swap_side == (entry >= 6));
            wire clear_write = delta_valid && (entry[3:0] == delta_off_index);
            wire rotate_write = rotated_valid && write_is_a && (entry[3:0] == write_off_index);
            wire gated_clk;

            fbc_clock_gate u_gate (
                .clk         (clk),
                .enable      (swap_write || clear_write || rotate_write),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    off_re[entry] <= 24'sd0;
                    off_im[entry] <= 24'sd0;
                end else if (swap_write) begin
                    off_re[entry] <= next_off[48*(entry % 6) +: 24];
                    off_im[entry] <= next_off[48*(entry % 6) + 24 +: 24];
                end else begin
                    off_re[entry] <= off_bus[23:0];
                    off_im[entry] <= off_bus[47:24];
                end
            end
        end
    endgenerate

    // Eigenvector write data, one bus per half of the rows (bus[1]) and
    // column parity (bus[0]).
    // A load and a rotator write can land in one cycle, but then the load
    // writes row r + 2 and the rotator row r, so they never meet in a half.
    wire [31:0] rotated_entry = {rotated_im[15:0], rotated_re[15:0]};
    wire [31:0] v_bus [0:3];

    genvar bus;
    generate
        for (bus = 0; bus < 4; bus = bus + 1) begin : g_v_bus
            assign v_bus[bus] = (v_load_valid && (v_load_word[2] == bus[1])) ? v_load_data[32*bus[0] +: 32] : rotated_entry;
        end

        for (entry = 0; entry < 32; entry = entry + 1) begin : g_v
            wire load_write = v_load_valid && (entry[4:1] == {v_load_side, v_load_word});
            wire rotate_write = rotated_valid && !write_is_a && (entry[4:0] == write_v_index);
            wire gated_clk;

            fbc_clock_gate u_gate (
                .clk         (clk),
                .enable      (load_write || rotate_write),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    v_re[entry] <= 16'sd0;
                    v_im[entry] <= 16'sd0;
                end else begin
                    v_re[entry] <= v_bus[{entry[3], entry[0]}][15:0];
                    v_im[entry] <= v_bus[{entry[3], entry[0]}][31:16];
                end
            end
        end
    endgenerate

    // outputs
    genvar out_index;
    generate
        for (out_index = 0; out_index < 8; out_index = out_index + 1) begin : g_diag_out
            assign work_diag[24*(out_index & 3) + 96*(out_index >> 2) +: 24] = diag[out_index];
        end
    endgenerate

endmodule
