// Jacobi refresh engine: for each subband in turn it reads the leakage matrix
// and both stored eigenbases, forms the warm-started covariances, runs one
// cyclic sweep per side and writes back the eigenbases and the weights of the
// two least-coupled columns. A pass runs in slots of 161 cycles: the sweep of
// subband s, the transform of s+1 and the memory traffic of both overlap, and
// the slot boundary waits only for a late transform or a late weight grant.
module fbc_jacobi (
    input  wire          clk,
    input  wire          rst_n,

    output wire          eig_rx_enable,
    output wire          eig_rx_write,
    output wire [8:0]    eig_rx_addr,
    output wire [63:0]   eig_rx_wdata,
    input  wire [63:0]   eig_rx_rdata,
    output wire          eig_tx_enable,
    output wire          eig_tx_write,
    output wire [8:0]    eig_tx_addr,
    output wire [63:0]   eig_tx_wdata,
    input  wire [63:0]   eig_tx_rdata,

    output reg           jac_leak_req,
    output reg  [5:0]    jac_leak_subband,
    input  wire          leak_jac_grant,
    input  wire          leak_jac_valid,
    input  wire [127:0]  leak_jac_data,

    output reg           jac_wt_req,
    output reg  [5:0]    jac_wt_subband,
    output reg           jac_wt_clear_taps,
    input  wire          wt_jac_grant,
    output reg           jac_wt_valid,
    output reg  [63:0]   jac_wt_data,

    input  wire          refresh_enable,
    input  wire          refresh_once,
    output wire          refresh_busy,
    output reg  [15:0]   passes,
    output reg  [15:0]   pass_cycles,
    output reg           jac_wb,
    output reg  [5:0]    jac_wb_subband,

    input  wire          mem_req,
    input  wire          mem_write,
    input  wire [3:0]    mem_sel,
    input  wire [10:0]   mem_addr,
    input  wire [63:0]   mem_wdata,
    output wire          mem_ack,
    output wire [63:0]   mem_rdata,

    output reg           init_done
);

    localparam [7:0] BOUNDARY = 8'd160;

    // identity into both eigenbasis memories after reset
    reg        init_active;
    reg [8:0]  init_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_address <= 9'd0;
            init_done <= 1'b0;
        end else if (init_active) begin
            init_address <= init_address + 9'd1;
            if (init_address == 9'd511) begin
                init_active <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    wire [63:0] identity_word =
        (init_address[2:0] == 3'd0) || (init_address[2:0] == 3'd5) ? 64'h0000_0000_0000_4000 :
        (init_address[2:0] == 3'd2) || (init_address[2:0] == 3'd7) ? 64'h0000_4000_0000_0000 :
        64'd0;

    // pass control
    reg        running;
    reg        once_pending;
    reg [6:0]  slot;
    reg [7:0]  tau;
    reg [15:0] cycle_count;
    reg [3:0]  correct_count;

    wire       load_valid = slot <= 7'd63;
    wire       sweep_valid = (slot >= 7'd1) && (slot <= 7'd64);
    wire       prev_valid = (slot >= 7'd2) && (slot <= 7'd65);
    wire [5:0] load_sub = slot[5:0];
    wire [5:0] sweep_sub = slot[5:0] - 6'd1;
    wire [5:0] prev_sub = slot[5:0] - 6'd2;

    wire       start_pass = !running && init_done && (refresh_enable || once_pending);

    reg        wbuf_busy;
    reg        transform_done;
    wire       boundary_ready = (!load_valid || transform_done) && (!sweep_valid || !wbuf_busy);
    wire       at_boundary = running && (tau == BOUNDARY);
    wire       advance = at_boundary && boundary_ready && (slot != 7'd65);
    wire       end_pass = running && (slot == 7'd65) && (tau > 8'd5) && !wbuf_busy;

    assign refresh_busy = running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            once_pending <= 1'b0;
            slot <= 7'd0;
            tau <= 8'd0;
            cycle_count <= 16'd0;
            correct_count <= 4'd0;
            passes <= 16'd0;
            pass_cycles <= 16'd0;
        end else begin
            once_pending <= (once_pending && !start_pass) || refresh_once;
            if (start_pass) begin
                running <= 1'b1;
                slot <= 7'd0;
                tau <= 8'd0;
                cycle_count <= 16'd1;
            end else if (running) begin
                if (cycle_count != 16'hFFFF)
                    cycle_count <= cycle_count + 16'd1;
                if (end_pass) begin
                    running <= 1'b0;
                    passes <= passes + 16'd1;
                    pass_cycles <= cycle_count;
                    correct_count <= (correct_count == 4'd11) ? 4'd0 : (correct_count + 4'd1);
                end else if (advance) begin
                    slot <= slot + 7'd1;
                    tau <= 8'd0;
                end else if (tau != BOUNDARY) begin
                    tau <= tau + 8'd1;
                end
            end
        end
    end

    // schedule within a slot
    wire rx_pivot = running && sweep_valid && (tau >= 8'd1) && (tau <= 8'd121) && ((tau - 8'd1) % 8'd24 == 8'd0);
    wire tx_pivot = running && sweep_valid && (tau >= 8'd13) && (tau <= 8'd133) && ((tau - 8'd13) % 8'd24 == 8'd0);
    wire [7:0] rx_pivot_step = (tau - 8'd1) / 8'd24;
    wire [7:0] tx_pivot_step = (tau - 8'd13) / 8'd24;
    wire rx_swap = advance && load_valid;
    wire tx_swap = running && sweep_valid && (tau == 8'd12);
    wire rx_load_read = running && load_valid && (tau >= 8'd1) && (tau <= 8'd8);
    wire tx_load_read = running && load_valid && (tau >= 8'd13) && (tau <= 8'd20);
    wire rx_write_back = running && sweep_valid && (tau >= 8'd152) && (tau <= 8'd159);
    wire tx_write_back = running && prev_valid && (tau >= 8'd4) && (tau <= 8'd11);
    wire [7:0] rx_load_word = tau - 8'd1;
    wire [7:0] tx_load_word = tau - 8'd13;
    wire [7:0] rx_back_word = tau - 8'd152;
    wire [7:0] tx_back_word = tau - 8'd4;
    wire tx_weights = running && prev_valid && (tau == 8'd4);
    wire unused_steps = |{rx_pivot_step[7:3], tx_pivot_step[7:3], rx_load_word[7:3], tx_load_word[7:3],
                          rx_back_word[7:3], tx_back_word[7:3]};

    // sweep and transform
    wire [191:0]  next_diag;
    wire [575:0]  next_off;
    wire [1023:0] next_v;
    wire [191:0]  work_diag;
    wire [1023:0] work_v;

    wire          g_load_valid;
    reg  [1:0]    g_load_row;
    reg           v_load_valid;
    reg           v_load_side;
    reg  [2:0]    v_load_word;
    wire [63:0]   v_load_data;
    wire          transform_busy;
    wire          g_released;
    wire          transform_finished;
    reg           transform_started;
    reg           g_loaded;
    reg  [3:0]    rx_words_loaded;
    reg  [3:0]    tx_words_loaded;

    wire start_transform = running && load_valid && g_loaded && !transform_started && !transform_busy &&
                           (rx_words_loaded == 4'd8) && (tx_words_loaded == 4'd8);

    fbc_jacobi_transform u_transform (
        .clk          (clk),
        .rst_n        (rst_n),
        .g_load_valid (g_load_valid),
        .g_load_row   (g_load_row),
        .g_load_data  (leak_jac_data),
        .v_load_valid (v_load_valid),
        .v_load_side  (v_load_side),
        .v_load_word  (v_load_word),
        .v_load_data  (v_load_data),
        .start        (start_transform),
        .correct_side (correct_count[0]),
        .correct_pair (correct_count[3:1]),
        .busy         (transform_busy),
        .g_released   (g_released),
        .finished     (transform_finished),
        .next_diag    (next_diag),
        .next_off     (next_off),
        .next_v       (next_v)
    );

    fbc_jacobi_sweep u_sweep (
        .clk         (clk),
        .rst_n       (rst_n),
        .swap_valid  (rx_swap || tx_swap),
        .swap_side   (tx_swap),
        .next_diag   (next_diag),
        .next_off    (next_off),
        .next_v      (next_v),
        .pivot_valid (rx_pivot || tx_pivot),
        .pivot_side  (tx_pivot),
        .pivot_index (tx_pivot ? tx_pivot_step[2:0] : rx_pivot_step[2:0]),
        .work_diag   (work_diag),
        .work_v      (work_v)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transform_started <= 1'b0;
            transform_done <= 1'b0;
        end else begin
            if (advance || !running) begin
                transform_started <= 1'b0;
                transform_done <= 1'b0;
            end else begin
                if (start_transform)
                    transform_started <= 1'b1;
                if (transform_finished)
                    transform_done <= 1'b1;
            end
        end
    end

    // leakage read
    reg       leak_receiving;
    reg [6:0] leak_next;

    assign g_load_valid = leak_receiving && leak_jac_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jac_leak_req <= 1'b0;
            jac_leak_subband <= 6'd0;
            leak_receiving <= 1'b0;
            leak_next <= 7'd0;
            g_loaded <= 1'b0;
            g_load_row <= 2'd0;
        end else begin
            if (start_pass)
                leak_next <= 7'd0;
            if (jac_leak_req && leak_jac_grant) begin
                jac_leak_req <= 1'b0;
                leak_receiving <= 1'b1;
                g_load_row <= 2'd0;
            end else if (running && !jac_leak_req && !leak_receiving && !g_loaded && (leak_next <= 7'd63) && !start_pass) begin
                jac_leak_req <= 1'b1;
                jac_leak_subband <= leak_next[5:0];
            end
            if (g_load_valid) begin
                g_load_row <= g_load_row + 2'd1;
                if (g_load_row == 2'd3) begin
                    leak_receiving <= 1'b0;
                    g_loaded <= 1'b1;
                    leak_next <= leak_next + 7'd1;
                end
            end
            if (g_released)
                g_loaded <= 1'b0;
        end
    end

    // pair choice, two smallest diagonal entries, lower index on ties
    function [2:0] choose_pair;
        input [95:0] values;
        reg   [3:0]  member;
        reg   [1:0]  rank;
        integer      i;
        integer      j;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                rank = 2'd0;
                for (j = 0; j < 4; j = j + 1) begin
                    if (j != i) begin
                        if (($signed(values[24*j +: 24]) < $signed(values[24*i +: 24])) ||
                            (($signed(values[24*j +: 24]) == $signed(values[24*i +: 24])) && (j < i)))
                            rank = rank + 2'd1;
                    end
                end
                member[i] = rank < 2'd2;
            end
            case (member)
                4'b0011: choose_pair = 3'd0;
                4'b0101: choose_pair = 3'd1;
                4'b1001: choose_pair = 3'd2;
                4'b0110: choose_pair = 3'd3;
                4'b1010: choose_pair = 3'd4;
                default: choose_pair = 3'd5;
            endcase
        end
    endfunction

    function [3:0] pair_columns;
        input [2:0] code;
        begin
            case (code)
                3'd0: pair_columns = 4'b01_00;
                3'd1: pair_columns = 4'b10_00;
                3'd2: pair_columns = 4'b11_00;
                3'd3: pair_columns = 4'b10_01;
                3'd4: pair_columns = 4'b11_01;
                default: pair_columns = 4'b11_10;
            endcase
        end
    endfunction

    // the diagonal is final long before the pair is used, so the choice is registered
    reg [2:0] rx_pair_now;
    reg [2:0] tx_pair_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_pair_now <= 3'd0;
            tx_pair_now <= 3'd0;
        end else begin
            rx_pair_now <= choose_pair(work_diag[95:0]);
            tx_pair_now <= choose_pair(work_diag[191:96]);
        end
    end

    wire [3:0] rx_columns = pair_columns(rx_pair_now);
    wire [3:0] tx_columns = pair_columns(tx_pair_now);

    function [63:0] weight_word;
        input [1023:0] basis;
        input          side;
        input [1:0]    row;
        input [3:0]    columns;
        begin
            weight_word = {basis[32*{side, row, columns[3:2]} +: 32], basis[32*{side, row, columns[1:0]} +: 32]};
        end
    endfunction

    // pair records and weight buffer
    reg [2:0]  rx_record [0:63];
    reg [2:0]  tx_record [0:63];
    reg [2:0]  rx_pair_held;
    reg [63:0] wbuf [0:7];
    reg [3:0]  wt_count;

    wire       weight_clear = (rx_pair_held != rx_record[prev_sub]) || (tx_pair_now != tx_record[prev_sub]);

    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 64; entry = entry + 1) begin
                rx_record[entry] <= 3'd0;
                tx_record[entry] <= 3'd0;
            end
            for (entry = 0; entry < 8; entry = entry + 1)
                wbuf[entry] <= 64'd0;
            rx_pair_held <= 3'd0;
            wbuf_busy <= 1'b0;
            wt_count <= 4'd0;
            jac_wt_req <= 1'b0;
            jac_wt_subband <= 6'd0;
            jac_wt_clear_taps <= 1'b0;
            jac_wt_valid <= 1'b0;
            jac_wt_data <= 64'd0;
        end else begin
            if (advance && sweep_valid) begin
                wbuf_busy <= 1'b1;
                rx_pair_held <= rx_pair_now;
                for (entry = 0; entry < 4; entry = entry + 1)
                    wbuf[entry] <= weight_word(work_v, 1'b0, entry[1:0], rx_columns);
            end
            if (tx_weights) begin
                for (entry = 0; entry < 4; entry = entry + 1)
                    wbuf[4 + entry] <= weight_word(work_v, 1'b1, entry[1:0], tx_columns);
                rx_record[prev_sub] <= rx_pair_held;
                tx_record[prev_sub] <= tx_pair_now;
                jac_wt_req <= 1'b1;
                jac_wt_subband <= prev_sub;
                jac_wt_clear_taps <= weight_clear;
            end
            if (jac_wt_req && wt_jac_grant) begin
                jac_wt_req <= 1'b0;
                jac_wt_valid <= 1'b1;
                jac_wt_data <= wbuf[0];
                wt_count <= 4'd1;
            end else if (jac_wt_valid) begin
                if (wt_count == 4'd8) begin
                    jac_wt_valid <= 1'b0;
                    jac_wt_data <= 64'd0;
                    wbuf_busy <= 1'b0;
                end else begin
                    jac_wt_data <= wbuf[wt_count[2:0]];
                    wt_count <= wt_count + 4'd1;
                end
            end
        end
    end

    // eigenbasis memory ports
    reg         rx_enable;
    reg         rx_write;
    reg  [8:0]  rx_address;
    reg  [63:0] rx_wdata;
    reg         tx_enable;
    reg         tx_write;
    reg  [8:0]  tx_address;
    reg  [63:0] tx_wdata;

    assign eig_rx_enable = rx_enable;
    assign eig_rx_write = rx_write;
    assign eig_rx_addr = rx_address;
    assign eig_rx_wdata = rx_wdata;
    assign eig_tx_enable = tx_enable;
    assign eig_tx_write = tx_write;
    assign eig_tx_addr = tx_address;
    assign eig_tx_wdata = tx_wdata;

    // register-port access, served only in cycles the refresh leaves free
    reg        bus_busy;
    reg  [1:0] bus_stage;
    reg        bus_side;
    reg        bus_null;
    reg        bus_ack;

    wire rx_engine = init_active || rx_load_read || rx_write_back;
    wire tx_engine = init_active || tx_load_read || tx_write_back;
    wire bus_for_us = mem_req && ((mem_sel == 4'd3) || (mem_sel == 4'd4)) && init_done && !bus_busy;
    wire bus_to_tx = mem_sel == 4'd4;
    wire bus_out_of_range = mem_addr[10:9] != 2'b00;
    wire bus_issue = bus_for_us && (bus_out_of_range || (bus_to_tx ? !tx_engine : !rx_engine));
    wire bus_rx = bus_issue && !bus_to_tx && !bus_out_of_range;
    wire bus_tx = bus_issue && bus_to_tx && !bus_out_of_range;

    wire [63:0] rx_back_data = work_v[32*{1'b0, rx_back_word[2:1], rx_back_word[0], 1'b0} +: 64];
    wire [63:0] tx_back_data = work_v[32*{1'b1, tx_back_word[2:1], tx_back_word[0], 1'b0} +: 64];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_enable <= 1'b0;
            rx_write <= 1'b0;
            rx_address <= 9'd0;
            rx_wdata <= 64'd0;
            tx_enable <= 1'b0;
            tx_write <= 1'b0;
            tx_address <= 9'd0;
            tx_wdata <= 64'd0;
        end else begin
            rx_enable <= init_active || rx_load_read || rx_write_back || bus_rx;
            tx_enable <= init_active || tx_load_read || tx_write_back || bus_tx;
            if (init_active) begin
                rx_write <= 1'b1;
                rx_address <= init_address;
                rx_wdata <= identity_word;
                tx_write <= 1'b1;
                tx_address <= init_address;
                tx_wdata <= identity_word;
            end else begin
                if (rx_load_read) begin
                    rx_write <= 1'b0;
                    rx_address <= {load_sub, rx_load_word[2:0]};
                end else if (rx_write_back) begin
                    rx_write <= 1'b1;
                    rx_address <= {sweep_sub, rx_back_word[2:0]};
                    rx_wdata <= rx_back_data;
                end else if (bus_rx) begin
                    rx_write <= mem_write;
                    rx_address <= mem_addr[8:0];
                    rx_wdata <= mem_wdata;
                end
                if (tx_load_read) begin
                    tx_write <= 1'b0;
                    tx_address <= {load_sub, tx_load_word[2:0]};
                end else if (tx_write_back) begin
                    tx_write <= 1'b1;
                    tx_address <= {prev_sub, tx_back_word[2:0]};
                    tx_wdata <= tx_back_data;
                end else if (bus_tx) begin
                    tx_write <= mem_write;
                    tx_address <= mem_addr[8:0];
                    tx_wdata <= mem_wdata;
                end
            end
        end
    end

    // read data capture, two cycles after the address is registered
    reg        rx_read_1;
    reg        rx_read_2;
    reg        tx_read_1;
    reg        tx_read_2;
    reg [63:0] rx_capture;
    reg [63:0] tx_capture;
    reg [2:0]  rx_word_1;
    reg [2:0]  rx_word_2;
    reg [2:0]  tx_word_1;
    reg [2:0]  tx_word_2;
    reg        rx_load_1;
    reg        rx_load_2;
    reg        tx_load_1;
    reg        tx_load_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_read_1 <= 1'b0;
            rx_read_2 <= 1'b0;
            tx_read_1 <= 1'b0;
            tx_read_2 <= 1'b0;
            rx_capture <= 64'd0;
            tx_capture <= 64'd0;
            rx_word_1 <= 3'd0;
            rx_word_2 <= 3'd0;
            tx_word_1 <= 3'd0;
            tx_word_2 <= 3'd0;
            rx_load_1 <= 1'b0;
            rx_load_2 <= 1'b0;
            tx_load_1 <= 1'b0;
            tx_load_2 <= 1'b0;
        end else begin
            rx_read_1 <= !init_active && (rx_load_read || (bus_rx && !mem_write));
            rx_read_2 <= rx_read_1;
            tx_read_1 <= !init_active && (tx_load_read || (bus_tx && !mem_write));
            tx_read_2 <= tx_read_1;
            rx_load_1 <= !init_active && rx_load_read;
            rx_load_2 <= rx_load_1;
            tx_load_1 <= !init_active && tx_load_read;
            tx_load_2 <= tx_load_1;
            rx_word_1 <= rx_load_word[2:0];
            rx_word_2 <= rx_word_1;
            tx_word_1 <= tx_load_word[2:0];
            tx_word_2 <= tx_word_1;
            if (rx_read_2)
                rx_capture <= eig_rx_rdata;
            if (tx_read_2)
                tx_capture <= eig_tx_rdata;
        end
    end

    // eigenbasis loads into the transform
    assign v_load_data = v_load_side ? tx_capture : rx_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v_load_valid <= 1'b0;
            v_load_side <= 1'b0;
            v_load_word <= 3'd0;
            rx_words_loaded <= 4'd0;
            tx_words_loaded <= 4'd0;
        end else begin
            v_load_valid <= rx_load_2 || tx_load_2;
            v_load_side <= tx_load_2;
            v_load_word <= tx_load_2 ? tx_word_2 : rx_word_2;
            if (advance || !running) begin
                rx_words_loaded <= 4'd0;
                tx_words_loaded <= 4'd0;
            end else if (v_load_valid) begin
                if (v_load_side)
                    tx_words_loaded <= tx_words_loaded + 4'd1;
                else
                    rx_words_loaded <= rx_words_loaded + 4'd1;
            end
        end
    end

    // bus answer three cycles after issue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_busy <= 1'b0;
            bus_stage <= 2'd0;
            bus_side <= 1'b0;
            bus_null <= 1'b0;
            bus_ack <= 1'b0;
        end else begin
            bus_stage <= {bus_stage[0], bus_issue};
            if (bus_issue) begin
                bus_busy <= 1'b1;
                bus_side <= bus_to_tx;
                bus_null <= bus_out_of_range || mem_write;
            end
            bus_ack <= bus_stage[1];
            if (bus_ack)
                bus_busy <= 1'b0;
        end
    end

    assign mem_ack = bus_ack;
    assign mem_rdata = (bus_ack && !bus_null) ? (bus_side ? tx_capture : rx_capture) : 64'd0;

    // write-back notices for the register block
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jac_wb <= 1'b0;
            jac_wb_subband <= 6'd0;
        end else begin
            jac_wb <= (rx_write_back && (tau == 8'd152)) || (tx_write_back && (tau == 8'd4));
            if (rx_write_back && (tau == 8'd152))
                jac_wb_subband <= sweep_sub;
            else if (tx_write_back && (tau == 8'd4))
                jac_wb_subband <= prev_sub;
        end
    end

endmodule
