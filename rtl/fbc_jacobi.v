// Jacobi refresh engine: for each subband in turn it reads the leakage matrix
// and both stored eigenbases, forms the warm-started covariances, runs one
// cyclic sweep per side and writes back the eigenbases and the weights of the
// two least-coupled columns. A pass runs in slots of 161 cycles: the sweep of
// subband s, the transform of s+1 and the memory traffic of both overlap, and
// the slot boundary waits only for a late transform or a late weight grant.
module fbc_jacobi (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_enable,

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
    output wire [63:0]   jac_wt_data,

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
                end else if (advance) begin
                    slot <= slot + 7'd1;
                    tau <= 8'd0;
                end else if (tau != BOUNDARY) begin
                    tau <= tau + 8'd1;
                end
            end
        end
    end

    // pass counts
    wire end_pass_clk;

    fbc_clock_gate u_end_pass_gate (
        .clk         (clk),
        .enable      (end_pass),
        .test_enable (test_enable),
        .gated_clk   (end_pass_clk)
    );

    always @(posedge end_pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            correct_count <= 4'd0;
            passes <= 16'd0;
            pass_cycles <= 16'd0;
        end else begin
            passes <= passes + 16'd1;
            pass_cycles <= cycle_count;
            correct_count <= (correct_count == 4'd11) ? 4'd0 : (correct_count + 4'd1);
        end
    end

    // schedule within a slot
    wire rx_pivot = running && sweep_valid && (tau >= 8'd1) && (tau <= 8'd121) && ((tau - 8'd1) % 8'd24 == 8'd0);
    wire tx_pivot = running && sweep_valid && (tau >= 8'd13) && (tau <= 8'd133) && ((tau - 8'd13) % 8'd24 == 8'd0);
    wire [7:0] rx_pivot_step = (tau - 8'd1) / 8'd24;
    wire [7:0] tx_pivot_step = (tau - 8'd13) / 8'd24;
    wire rx_ready;
    reg  rx_swapped;

    // The receive A of the next subband goes to the sweep once the receive
    // pair is taken (tau 137), ahead of the transmit A in the same next bank.
    wire rx_swap = running && load_valid && rx_ready && !rx_swapped && (tau >= 8'd137);
    wire rx_pair_take = running && sweep_valid && (tau == 8'd137);
    wire tx_swap = running && sweep_valid && (tau == 8'd12);
    // Both write-backs and the weights of subband prev_sub read the sweep's
    // row port at tau 0 to 23, then both eigenbases of sweep_sub are loaded.
    // The transmit load starts at tau 22, so that its first rotation can
    // fetch row r of V from tau 28 + 2r; the first new word replaces row 0
    // only after the transmit weights have read it.
    wire rx_write_back = running && prev_valid && (tau <= 8'd7);
    wire rx_weight_load = running && prev_valid && (tau >= 8'd8) && (tau <= 8'd11);
    wire tx_write_back = running && prev_valid && (tau >= 8'd12) && (tau <= 8'd19);
    wire tx_weight_load = running && prev_valid && (tau >= 8'd20) && (tau <= 8'd23);
    wire rx_load_read = running && sweep_valid && (tau >= 8'd9) && (tau <= 8'd16);
    wire tx_load_read = running && sweep_valid && (tau >= 8'd22) && (tau <= 8'd29);
    wire [7:0] rx_load_word = tau - 8'd9;
    wire [7:0] tx_load_word = tau - 8'd22;
    wire [7:0] tx_back_word = tau - 8'd12;
    wire weight_load = rx_weight_load || tx_weight_load;
    wire tx_pair_take = running && prev_valid && (tau == 8'd11);
    wire tx_weights = running && prev_valid && (tau == 8'd23);
    wire unused_steps = |{rx_pivot_step[7:3], tx_pivot_step[7:3], rx_load_word[7:3], tx_load_word[7:3],
                          tx_back_word[7:3]};

    // sweep and transform
    wire [95:0]   next_diag;
    wire [287:0]  next_off;
    wire [191:0]  work_diag;
    wire [127:0]  v_row;
    wire [1:0]    row_read;
    reg  [1:0]    row_index;

    wire          g_load_valid;
    reg  [1:0]    g_load_row;
    reg           v_load_valid;
    reg           v_load_side;
    reg  [2:0]    v_load_word;
    wire [63:0]   v_load_data;
    wire [63:0]   v_load_corrected;
    wire          v_read;
    wire          v_read_side;
    wire [2:0]    v_read_word;
    reg  [63:0]   rx_capture;
    reg  [63:0]   tx_capture;
    wire          transform_busy;
    wire          g_released;
    wire          transform_finished;
    reg           transform_started;
    reg           g_loaded;

    // The transform streams the eigenbases of its subband from tau 24 on, after
    // the sweep has read its own receive eigenbasis. Its transmit reads come
    // later than the sweep's transmit load.
    wire start_transform = running && load_valid && g_loaded && !transform_started && !transform_busy && (tau >= 8'd24);

    fbc_jacobi_transform u_transform (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .g_load_valid (g_load_valid),
        .g_load_row   (g_load_row),
        .g_load_data  (leak_jac_data),
        .v_read         (v_read),
        .v_read_side    (v_read_side),
        .v_read_word    (v_read_word),
        .v_stream_rx    (rx_capture),
        .v_stream_tx    (tx_capture),
        .load_valid     (v_load_valid),
        .load_side      (v_load_side),
        .load_word      (v_load_word),
        .load_data      (v_load_data),
        .load_corrected (v_load_corrected),
        .start        (start_transform),
        .correct_side (correct_count[0]),
        .correct_pair (correct_count[3:1]),
        .busy         (transform_busy),
        .g_released   (g_released),
        .finished     (transform_finished),
        .rx_ready     (rx_ready),
        .next_diag    (next_diag),
        .next_off     (next_off)
    );

    fbc_jacobi_sweep u_sweep (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .swap_valid  (rx_swap || tx_swap),
        .swap_side   (tx_swap),
        .next_diag   (next_diag),
        .next_off    (next_off),
        .v_load_valid (v_load_valid),
        .v_load_side (v_load_side),
        .v_load_word (v_load_word),
        .v_load_data (v_load_corrected),
        .pivot_valid (rx_pivot || tx_pivot),
        .pivot_side  (tx_pivot),
        .pivot_index (tx_pivot ? tx_pivot_step[2:0] : rx_pivot_step[2:0]),
        .work_diag   (work_diag),
        .row_read    (row_read),
        .row_index   (row_index),
        .v_row       (v_row)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transform_started <= 1'b0;
            transform_done <= 1'b0;
            rx_swapped <= 1'b0;
        end else begin
            if (advance || !running) begin
                transform_started <= 1'b0;
                transform_done <= 1'b0;
                rx_swapped <= 1'b0;
            end else begin
                if (rx_swap)
                    rx_swapped <= 1'b1;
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
        reg   [1:0]  rank0;
        reg   [1:0]  rank1;
        reg   [1:0]  rank2;
        reg   [1:0]  rank3;
        reg   [3:0]  member;
        reg          below10;
        reg          below20;
        reg          below30;
        reg          below21;
        reg          below31;
        reg          below32;
        begin
            below10 = $signed(values[47:24]) < $signed(values[23:0]);
            below20 = $signed(values[71:48]) < $signed(values[23:0]);
            below30 = $signed(values[95:72]) < $signed(values[23:0]);
            below21 = $signed(values[71:48]) < $signed(values[47:24]);
            below31 = $signed(values[95:72]) < $signed(values[47:24]);
            below32 = $signed(values[95:72]) < $signed(values[71:48]);
            rank0 = {1'b0, below10} + {1'b0, below20} + {1'b0, below30};
            rank1 = {1'b0, !below10} + {1'b0, below21} + {1'b0, below31};
            rank2 = {1'b0, !below20} + {1'b0, !below21} + {1'b0, below32};
            rank3 = {1'b0, !below30} + {1'b0, !below31} + {1'b0, !below32};
            member = {rank3 < 2'd2, rank2 < 2'd2, rank1 < 2'd2, rank0 < 2'd2};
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

    // The diagonal is final long before the pair is taken, so one registered
    // choice serves both sides: transmit before tau 12 (taken at tau 11),
    // receive after (taken at tau 137).
    reg [2:0] pair_now;

    wire        pair_side_tx = tau < 8'd12;
    wire [95:0] pair_diag = pair_side_tx ? work_diag[191:96] : work_diag[95:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pair_now <= 3'd0;
        else
            pair_now <= choose_pair(pair_diag);
    end


    integer entry;

    // Pair records {transmit, receive} of the last pass, one per subband, in
    // a ring that turns every cycle, so no entry needs a hold multiplexer. The
    // record of subband s is at the head when record_phase equals s. It is
    // read there in the slot that sweeps s, from tau 24 on, and replaced there
    // after the weights of s are requested.
    reg [5:0]  record [0:63];
    reg [5:0]  record_phase;
    reg [5:0]  record_old;
    reg        record_pending;
    reg [2:0]  rx_pair_held;
    reg [2:0]  tx_pair_held;
    reg [63:0] wbuf [0:7];
    reg [3:0]  wt_count;

    wire       weight_clear = {tx_pair_held, rx_pair_held} != record_old;
    wire       record_read = running && sweep_valid && (tau >= 8'd24) && (record_phase == sweep_sub);
    wire       record_write = record_pending && (record_phase == jac_wt_subband);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 64; entry = entry + 1)
                record[entry] <= 6'd0;
            record_phase <= 6'd0;
            record_pending <= 1'b0;
        end else begin
            for (entry = 0; entry < 63; entry = entry + 1)
                record[entry] <= record[entry + 1];
            record[63] <= record_write ? {tx_pair_held, rx_pair_held} : record[0];
            record_phase <= record_phase + 6'd1;
            if (tx_weights)
                record_pending <= 1'b1;
            else if (record_write)
                record_pending <= 1'b0;
        end
    end

    wire record_clk;

    fbc_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_read),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk or negedge rst_n) begin
        if (!rst_n)
            record_old <= 6'd0;
        else
            record_old <= record[0];
    end

    // The weight buffer is a queue: receive rows 0 to 3 go in at tau 8 to 11,
    // transmit rows at tau 20 to 23, each before its eigenbasis is reloaded.
    wire [3:0]  weight_columns = tau[4] ? pair_columns(tx_pair_held) : pair_columns(rx_pair_held);
    wire [63:0] weight_next = {v_row[32*weight_columns[3:2] +: 32], v_row[32*weight_columns[1:0] +: 32]};

    // The head of the queue is the weight port, and it turns after each word
    // is sent. The word is only read while jac_wt_valid is high.
    assign jac_wt_data = wbuf[0];

    wire wbuf_clk;

    fbc_clock_gate u_wbuf_gate (
        .clk         (clk),
        .enable      (weight_load || jac_wt_valid),
        .test_enable (test_enable),
        .gated_clk   (wbuf_clk)
    );

    always @(posedge wbuf_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 8; entry = entry + 1)
                wbuf[entry] <= 64'd0;
        end else begin
            for (entry = 0; entry < 7; entry = entry + 1)
                wbuf[entry] <= wbuf[entry + 1];
            wbuf[7] <= weight_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_pair_held <= 3'd0;
            tx_pair_held <= 3'd0;
            wbuf_busy <= 1'b0;
            wt_count <= 4'd0;
            jac_wt_req <= 1'b0;
            jac_wt_subband <= 6'd0;
            jac_wt_clear_taps <= 1'b0;
            jac_wt_valid <= 1'b0;
        end else begin
            if (advance && sweep_valid)
                wbuf_busy <= 1'b1;
            if (rx_pair_take)
                rx_pair_held <= pair_now;
            if (tx_pair_take)
                tx_pair_held <= pair_now;
            if (tx_weights) begin
                jac_wt_req <= 1'b1;
                jac_wt_subband <= prev_sub;
                jac_wt_clear_taps <= weight_clear;
            end
            if (jac_wt_req && wt_jac_grant) begin
                jac_wt_req <= 1'b0;
                jac_wt_valid <= 1'b1;
                wt_count <= 4'd1;
            end else if (jac_wt_valid) begin
                if (wt_count == 4'd8) begin
                    jac_wt_valid <= 1'b0;
                    wbuf_busy <= 1'b0;
                end else begin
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

    wire rx_stream = v_read && !v_read_side;
    wire tx_stream = v_read && v_read_side;
    wire rx_engine = init_active || rx_load_read || rx_write_back || rx_stream;
    wire tx_engine = init_active || tx_load_read || tx_write_back || tx_stream;
    wire bus_for_us = mem_req && ((mem_sel == 4'd3) || (mem_sel == 4'd4)) && init_done && !bus_busy;
    wire bus_to_tx = mem_sel == 4'd4;
    wire bus_out_of_range = mem_addr[10:9] != 2'b00;
    wire bus_issue = bus_for_us && (bus_out_of_range || (bus_to_tx ? !tx_engine : !rx_engine));
    wire bus_rx = bus_issue && !bus_to_tx && !bus_out_of_range;
    wire bus_tx = bus_issue && bus_to_tx && !bus_out_of_range;

    wire [63:0] back_data = v_row[64*tau[0] +: 64];

    // row port of the sweep: write-back and weights, receive side first
    assign row_read = {(tau >= 8'd12) && (tau <= 8'd23), tau <= 8'd11};

    always @(*) begin
        row_index = tau[1:0];
        if (tau <= 8'd7)
            row_index = tau[2:1];
        else if ((tau >= 8'd12) && (tau <= 8'd19))
            row_index = tx_back_word[2:1];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_enable <= 1'b0;
            rx_write <= 1'b0;
            rx_address <= 9'd0;
            tx_enable <= 1'b0;
            tx_write <= 1'b0;
            tx_address <= 9'd0;
        end else begin
            rx_enable <= rx_engine || bus_rx;
            tx_enable <= tx_engine || bus_tx;
            if (init_active) begin
                rx_write <= 1'b1;
                rx_address <= init_address;
                tx_write <= 1'b1;
                tx_address <= init_address;
            end else begin
                if (rx_load_read) begin
                    rx_write <= 1'b0;
                    rx_address <= {sweep_sub, rx_load_word[2:0]};
                end else if (rx_stream) begin
                    rx_write <= 1'b0;
                    rx_address <= {load_sub, v_read_word};
                end else if (rx_write_back) begin
                    rx_write <= 1'b1;
                    rx_address <= {prev_sub, tau[2:0]};
                end else if (bus_rx) begin
                    rx_write <= mem_write;
                    rx_address <= mem_addr[8:0];
                end
                if (tx_load_read) begin
                    tx_write <= 1'b0;
                    tx_address <= {sweep_sub, tx_load_word[2:0]};
                end else if (tx_stream) begin
                    tx_write <= 1'b0;
                    tx_address <= {load_sub, v_read_word};
                end else if (tx_write_back) begin
                    tx_write <= 1'b1;
                    tx_address <= {prev_sub, tx_back_word[2:0]};
                end else if (bus_tx) begin
                    tx_write <= mem_write;
                    tx_address <= mem_addr[8:0];
                end
            end
        end
    end

    // write data, loaded only where a write can be issued
    wire rx_wdata_load = init_active || (!rx_load_read && !rx_stream && (rx_write_back || bus_rx));
    wire tx_wdata_load = init_active || (!tx_load_read && !tx_stream && (tx_write_back || bus_tx));
    wire rx_wdata_clk;
    wire tx_wdata_clk;

    fbc_clock_gate u_rx_wdata_gate (
        .clk         (clk),
        .enable      (rx_wdata_load),
        .test_enable (test_enable),
        .gated_clk   (rx_wdata_clk)
    );

    fbc_clock_gate u_tx_wdata_gate (
        .clk         (clk),
        .enable      (tx_wdata_load),
        .test_enable (test_enable),
        .gated_clk   (tx_wdata_clk)
    );

    always @(posedge rx_wdata_clk or negedge rst_n) begin
        if (!rst_n)
            rx_wdata <= 64'd0;
        else if (init_active)
            rx_wdata <= identity_word;
        else if (rx_write_back)
            rx_wdata <= back_data;
        else
            rx_wdata <= mem_wdata;
    end

    always @(posedge tx_wdata_clk or negedge rst_n) begin
        if (!rst_n)
            tx_wdata <= 64'd0;
        else if (init_active)
            tx_wdata <= identity_word;
        else if (tx_write_back)
            tx_wdata <= back_data;
        else
            tx_wdata <= mem_wdata;
    end

    // read data capture, two cycles after the address is registered
    reg        rx_read_1;
    reg        rx_read_2;
    reg        tx_read_1;
    reg        tx_read_2;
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
            rx_word_1 <= 3'd0;
            rx_word_2 <= 3'd0;
            tx_word_1 <= 3'd0;
            tx_word_2 <= 3'd0;
            rx_load_1 <= 1'b0;
            rx_load_2 <= 1'b0;
            tx_load_1 <= 1'b0;
            tx_load_2 <= 1'b0;
        end else begin
            rx_read_1 <= !init_active && (rx_load_read || rx_stream || (bus_rx && !mem_write));
            rx_read_2 <= rx_read_1;
            tx_read_1 <= !init_active && (tx_load_read || tx_stream || (bus_tx && !mem_write));
            tx_read_2 <= tx_read_1;
            rx_load_1 <= !init_active && rx_load_read;
            rx_load_2 <= rx_load_1;
            tx_load_1 <= !init_active && tx_load_read;
            tx_load_2 <= tx_load_1;
            rx_word_1 <= rx_load_word[2:0];
            rx_word_2 <= rx_word_1;
            tx_word_1 <= tx_load_word[2:0];
            tx_word_2 <= tx_word_1;
        end
    end

    wire rx_capture_clk;
    wire tx_capture_clk;

    fbc_clock_gate u_rx_capture_gate (
        .clk         (clk),
        .enable      (rx_read_2),
        .test_enable (test_enable),
        .gated_clk   (rx_capture_clk)
    );

    fbc_clock_gate u_tx_capture_gate (
        .clk         (clk),
        .enable      (tx_read_2),
        .test_enable (test_enable),
        .gated_clk   (tx_capture_clk)
    );

    always @(posedge rx_capture_clk or negedge rst_n) begin
        if (!rst_n)
            rx_capture <= 64'd0;
        else
            rx_capture <= eig_rx_rdata;
    end

    always @(posedge tx_capture_clk or negedge rst_n) begin
        if (!rst_n)
            tx_capture <= 64'd0;
        else
            tx_capture <= eig_tx_rdata;
    end

    // eigenbasis loads into the sweep
    assign v_load_data = v_load_side ? tx_capture : rx_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v_load_valid <= 1'b0;
            v_load_side <= 1'b0;
            v_load_word <= 3'd0;
        end else begin
            v_load_valid <= rx_load_2 || tx_load_2;
            v_load_side <= tx_load_2;
            v_load_word <= tx_load_2 ? tx_word_2 : rx_word_2;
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
            jac_wb <= (rx_write_back && (tau == 8'd0)) || (tx_write_back && (tau == 8'd12));
            if ((rx_write_back && (tau == 8'd0)) || (tx_write_back && (tau == 8'd12)))
                jac_wb_subband <= prev_sub;
        end
    end

endmodule
