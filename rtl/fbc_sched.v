// Per-vector modulo schedule of the datapath.
// A slot counter runs through one initiation interval (24 cycles at two lanes,
// 16 at three), and at its last slot a vector is popped into stage 0 while every
// stage moves on by one. All memory accesses, lane operations and captures of a
// vector happen at fixed offsets from its pop, decoded here into registered
// strobes, and the free slots go to the refresh engine and the register port.
// Frame counting, the tx push, rx close-out and park are kept here as well.
module fbc_sched #(
    parameter integer LANES = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_enable,
    input  wire             init_all_done,

    // rx crossing
    input  wire             rxf_valid,
    output reg              rxf_ready,
    input  wire             rxf_sof,
    input  wire [5:0]       rxf_subband,
    input  wire             rxf_peer_down,
    output wire             pop,

    // tx crossing
    output reg              txf_valid,
    input  wire             txf_ready,
    output reg              txf_sof,
    output reg  [5:0]       txf_subband,
    input  wire             txf_peer_down,
    output reg  [15:0]      tx_drops,

    // park
    input  wire             park_req,
    input  wire             rx_parked,
    output reg              sched_parked,

    // settings
    input  wire             lms_enable,
    input  wire             tracker_enable,
    input  wire [3:0]       probe_delay,

    // refresh engine weight request, for the conflict check
    input  wire             jac_wt_req,
    input  wire [5:0]       jac_wt_subband,

    // lanes
    output reg  [LANES-1:0] lane_load,
    output reg  [LANES-1:0] lane_source,
    output reg  [LANES-1:0] lane_conj,
    output reg  [LANES-1:0] lane_clear,
    output reg  [LANES-1:0] lane_acc_select,

    // spatial unit
    output reg              sp_op_transmit,
    output reg  [1:0]       sp_op_antenna,
    output reg              sp_op_k,
    output reg              sp_op_delay,
    output reg              wt_read,
    output reg  [2:0]       wt_word,
    output reg  [5:0]       wt_subband,
    output reg              y_capture,
    output reg              t_sum,
    output reg  [1:0]       t_antenna,
    output reg  [7:0]       t_probe,
    output reg              copy,
    output reg              wt_go,
    output reg              bus_wt_go,

    // canceller
    output reg              cn_op_lms,
    output reg              cn_op_j,
    output reg              hist_read,
    output reg  [1:0]       hist_d,
    output reg              hist_push,
    output reg              hist_zero,
    output reg  [5:0]       hist_subband,
    output reg  [1:0]       tap_read,
    output reg  [11:0]      tap_subband,
    output reg  [3:0]       tap_d,
    output reg              f_capture,
    output reg              lms_update,
    output reg              lms_j,
    output reg  [1:0]       lms_d,
    output reg  [5:0]       lms_subband,
    output reg              lms_write,
    output reg              clear_go,
    output reg  [1:0]       clear_d,
    output reg              bus_hist_go,
    output reg              bus_tapa_go,
    output reg              bus_tapb_go,

    // tracker
    output reg              trk_read,
    output reg  [1:0]       trk_antenna,
    output reg  [5:0]       trk_subband,
    output wire [7:0]       trk_probe,
    output reg              leak_go,
    output reg              bus_leak_go,

    // gain
    output reg              gain_event,
    output reg              gain_vector,
    output reg              gain_sof,
    output reg              gain_last,
    output reg              gain_close
);

    localparam [0:0] L2 = (LANES == 3) ? 1'b0 : 1'b1;
    localparam [6:0] II = L2 ? 7'd24 : 7'd16;

    // decode offsets (one cycle before the strobe is presented)
    localparam [6:0] WT_RX_AT     = 7'd0;
    localparam [6:0] TRK_AT       = 7'd0;
    localparam [6:0] HIST_FIR_AT  = L2 ? 7'd4 : 7'd0;
    localparam [6:0] TAP_FIR_AT   = L2 ? 7'd4 : 7'd0;
    localparam [6:0] COMB_AT      = 7'd3;
    localparam [6:0] FIR_AT       = L2 ? 7'd7 : 7'd3;
    localparam [6:0] Y_AT         = L2 ? 7'd10 : 7'd14;
    localparam [6:0] F_AT         = L2 ? 7'd18 : 7'd14;
    localparam [6:0] GAIN_AT      = L2 ? 7'd20 : 7'd16;
    localparam [6:0] COPY_AT      = L2 ? 7'd38 : 7'd26;
    localparam [6:0] WT_TX_AT     = L2 ? 7'd36 : 7'd24;
    localparam [6:0] TX_AT        = L2 ? 7'd39 : 7'd27;
    localparam [6:0] TSUM_AT      = L2 ? 7'd43 : 7'd32;
    localparam [6:0] TXF_AT       = L2 ? 7'd48 : 7'd40;
    localparam [6:0] HIST_LMS_AT  = L2 ? 7'd40 : 7'd24;
    localparam [6:0] LMS_AT       = L2 ? 7'd43 : 7'd27;
    localparam [6:0] UPDATE_AT    = L2 ? 7'd47 : 7'd31;
    localparam [6:0] TAP_LMS_AT   = L2 ? 7'd45 : 7'd29;
    localparam [6:0] PUSH_AT      = L2 ? 7'd48 : 7'd31;

    // a vector holds its subband's taps and history until its last tap write
    localparam [6:0] LAST_WRITE   = L2 ? 7'd57 : 7'd41;

    // slot-based decodes
    localparam [4:0] SLOT_LAST    = L2 ? 5'd23 : 5'd15;
    localparam [4:0] SLOT_POP     = L2 ? 5'd22 : 5'd14;
    localparam [4:0] SLOT_WT_GO   = L2 ? 5'd2 : 5'd14;
    localparam [4:0] SLOT_LEAK_GO = 5'd11;
    localparam [4:0] SLOT_CLEAR   = 5'd9;
    localparam [4:0] SLOT_BUS_WT  = L2 ? 5'd18 : 5'd15;
    localparam [4:0] SLOT_BUS_HIS = L2 ? 5'd12 : 5'd1;
    localparam [4:0] SLOT_BUS_TPA = L2 ? 5'd14 : 5'd10;
    localparam [4:0] SLOT_BUS_TPB = L2 ? 5'd14 : 5'd13;
    localparam [4:0] SLOT_BUS_LK  = L2 ? 5'd16 : 5'd13;

    integer k;

    // slot counter
    reg [4:0] slot;
    reg       running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 5'd0;
            running <= 1'b0;
        end else if (running) begin
            if (slot == SLOT_LAST) begin
                slot <= 5'd0;
            end else begin
                slot <= slot + 5'd1;
            end
        end else begin
            running <= init_all_done;
        end
    end

    // stage records
    reg       st_valid  [0:2];
    reg       st_close  [0:2];
    reg       st_sof    [0:2];
    reg [5:0] st_sub    [0:2];
    reg       st_lms    [0:2];
    reg       st_trk    [0:2];
    reg       st_txdown [0:2];
    reg [7:0] st0_probe;
    reg [7:0] st_probe  [1:2];
    reg [6:0] offset    [0:2];

    always @(*) begin
        offset[0] = {2'd0, slot};
        offset[1] = II + {2'd0, slot};
        offset[2] = II + II + {2'd0, slot};
    end

    // frame counter and probe of the vector in stage 0
    reg [9:0] frame;
    reg [9:0] st0_frame;
    reg [9:0] st0_frame_delayed;
    reg [7:0] st0_probe_delayed;
    reg       frame_open;

    function [7:0] probe;
        input [9:0] frame_number;
        input [5:0] subband;
        reg [15:0] v;
        begin
            v = {frame_number, subband} ^ 16'hACE1;
            v = v ^ (v << 7);
            v = v ^ (v >> 9);
            v = v ^ (v << 8);
            probe = v[7:0] ^ v[15:8];
        end
    endfunction

    // event window test: offset in start, start+step, ... (count entries)
    function hit;
        input [6:0] at;
        input [6:0] start;
        input [6:0] count;
        input       step2;
        reg   [6:0] relative;
        begin
            relative = at - start;
            if (step2) begin
                hit = (at >= start) && (relative < {count[5:0], 1'b0}) && !relative[0];
            end else begin
                hit = (at >= start) && (relative < count);
            end
        end
    endfunction

    function [2:0] index;
        input [3:0] at;
        input [3:0] start;
        input       step2;
        reg   [3:0] relative;
        begin
            relative = at - start;
            index = step2 ? relative[3:1] : relative[2:0];
        end
    endfunction

    // pop decision one slot ahead, so rxf_ready is a register
    wire boundary;
    wire pipeline_empty;
    reg  conflict_rx;
    reg  conflict_wt;
    reg  close_pending;
    reg  [2:0] empty_count;
    wire wt_go_next;

    assign boundary = running && (slot == SLOT_LAST);
    assign pop = rxf_valid && rxf_ready;

    always @(*) begin
        conflict_rx = 1'b0;
        conflict_wt = 1'b0;
        for (k = 0; k < 2; k = k + 1) begin
            if (st_valid[k] && (st_sub[k] == rxf_subband)) begin
                conflict_rx = 1'b1;
            end
        end
        for (k = 0; k < 3; k = k + 1) begin
            if (st_valid[k] && (st_sub[k] == jac_wt_subband) && (offset[k] <= LAST_WRITE)) begin
                conflict_wt = 1'b1;
            end
        end
    end

    // The window goes only to a request that is up when the conflict is
    // checked. One that rises a cycle later would be granted against the
    // subband of the request before it, and at three lanes also without the
    // skipped pop, so that its write took the next vector's weight reads.
    assign wt_go_next = running && (slot == SLOT_WT_GO) && !conflict_wt && jac_wt_req;

    // At three lanes the receive and transmit weight reads leave no run of
    // eight free cycles, so a granted weight write skips one pop.
    wire bubble;

    assign bubble = !L2 && wt_go_next && jac_wt_req;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxf_ready <= 1'b0;
            close_pending <= 1'b0;
        end else begin
            rxf_ready <= running && (slot == SLOT_POP) && rxf_valid && !rxf_peer_down && !conflict_rx && !bubble && !sched_parked;
            close_pending <= running && (slot == SLOT_POP) && rxf_peer_down && frame_open;
        end
    end

    // Stage shift, on a clock gated to the interval boundary. The gate also
    // opens during reset, so that the records clear like ungated registers
    // when reset is low from power-up and has no falling edge.
    wire stage_clk;

    fbc_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (boundary || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 3; k = k + 1) begin
                st_valid[k] <= 1'b0;
                st_close[k] <= 1'b0;
                st_sof[k] <= 1'b0;
                st_sub[k] <= 6'd0;
                st_lms[k] <= 1'b0;
                st_trk[k] <= 1'b0;
                st_txdown[k] <= 1'b0;
            end
            for (k = 1; k < 3; k = k + 1) begin
                st_probe[k] <= 8'd0;
            end
        end else begin
            for (k = 1; k < 3; k = k + 1) begin
                st_valid[k] <= st_valid[k-1];
                st_close[k] <= st_close[k-1];
                st_sof[k] <= st_sof[k-1];
                st_sub[k] <= st_sub[k-1];
                st_lms[k] <= st_lms[k-1];
                st_trk[k] <= st_trk[k-1];
                st_txdown[k] <= st_txdown[k-1];
            end
            st_probe[1] <= st0_probe;
            st_probe[2] <= st_probe[1];
            st_valid[0] <= pop;
            st_close[0] <= close_pending;
            st_sof[0] <= rxf_sof;
            st_sub[0] <= rxf_subband;
            st_lms[0] <= lms_enable && !txf_peer_down;
            st_trk[0] <= tracker_enable && !txf_peer_down;
            st_txdown[0] <= txf_peer_down;
        end
    end

    // frame counter and frame number of stage 0, taken at a pop; the counter's
    // gate opens during reset for the same reason as the stage records'
    wire frame_clk;
    wire st0_frame_clk;

    fbc_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      ((boundary && pop && rxf_sof) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= 10'd0;
        end else begin
            frame <= frame + 10'd1;
        end
    end

    fbc_clock_gate u_st0_frame_gate (
        .clk         (clk),
        .enable      (boundary && pop),
        .test_enable (test_enable),
        .gated_clk   (st0_frame_clk)
    );

    always @(posedge st0_frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            st0_frame <= 10'd0;
        end else begin
            st0_frame <= rxf_sof ? frame + 10'd1 : frame;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
        end else if (boundary) begin
            if (pop) begin
                frame_open <= (rxf_subband != 6'd63);
            end else if (close_pending) begin
                frame_open <= 1'b0;
            end
        end
    end

    // probe bits: own frame at offset 0, delayed frame at offset 1
    wire own_probe_clk;
    wire delayed_probe_clk;

    fbc_clock_gate u_own_probe_gate (
        .clk         (clk),
        .enable      (running && (slot == 5'd0)),
        .test_enable (test_enable),
        .gated_clk   (own_probe_clk)
    );

    always @(posedge own_probe_clk or negedge rst_n) begin
        if (!rst_n) begin
            st0_probe <= 8'd0;
            st0_frame_delayed <= 10'd0;
        end else begin
            st0_probe <= probe(st0_frame, st_sub[0]);
            st0_frame_delayed <= st0_frame - {6'd0, probe_delay};
        end
    end

    fbc_clock_gate u_delayed_probe_gate (
        .clk         (clk),
        .enable      (running && (slot == 5'd1)),
        .test_enable (test_enable),
        .gated_clk   (delayed_probe_clk)
    );

    always @(posedge delayed_probe_clk or negedge rst_n) begin
        if (!rst_n) begin
            st0_probe_delayed <= 8'd0;
        end else begin
            st0_probe_delayed <= probe(st0_frame_delayed, st_sub[0]);
        end
    end

    assign trk_probe = st0_probe_delayed;

    wire [7:0] stage_probe [0:2];

    assign stage_probe[0] = st0_probe;
    assign stage_probe[1] = st_probe[1];
    assign stage_probe[2] = st_probe[2];

    // strobes, decoded from each stage's offset one cycle ahead
    reg [6:0] at;
    reg [2:0] i;
    reg [LANES-1:0] lane_load_next;
    reg [LANES-1:0] lane_source_next;
    reg [LANES-1:0] lane_conj_next;
    reg [LANES-1:0] lane_clear_next;
    reg [LANES-1:0] lane_acc_select_next;
    reg sp_op_transmit_next;
    reg [1:0] sp_op_antenna_next;
    reg sp_op_k_next;
    reg sp_op_delay_next;
    reg wt_read_next;
    reg [2:0] wt_word_next;
    reg [5:0] wt_subband_next;
    reg y_capture_next;
    reg t_sum_next;
    reg [1:0] t_antenna_next;
    reg [7:0] t_probe_next;
    reg copy_next;
    reg cn_op_lms_next;
    reg cn_op_j_next;
    reg hist_read_next;
    reg [1:0] hist_d_next;
    reg hist_push_next;
    reg hist_zero_next;
    reg [5:0] hist_subband_next;
    reg [1:0] tap_read_next;
    reg [11:0] tap_subband_next;
    reg [3:0] tap_d_next;
    reg f_capture_next;
    reg lms_update_next;
    reg lms_j_next;
    reg [1:0] lms_d_next;
    reg [5:0] lms_subband_next;
    reg lms_write_next;
    reg trk_read_next;
    reg [1:0] trk_antenna_next;
    reg [5:0] trk_subband_next;
    reg gain_event_next;
    reg gain_vector_next;
    reg gain_sof_next;
    reg gain_last_next;
    reg gain_close_next;
    reg txf_valid_next;
    reg txf_sof_next;
    reg [5:0] txf_subband_next;

    // fields other than the strobes are read only with their strobe, so they
    // fall to zero in between
    always @(*) begin
        at = 7'd0;
        i = 3'd0;
        lane_load_next = {LANES{1'b0}};
        lane_source_next = {LANES{1'b0}};
        lane_conj_next = {LANES{1'b0}};
        lane_clear_next = {LANES{1'b0}};
        lane_acc_select_next = {LANES{1'b0}};
        sp_op_transmit_next = 1'b0;
        sp_op_antenna_next = 2'd0;
        sp_op_k_next = 1'b0;
        sp_op_delay_next = 1'b0;
        wt_read_next = 1'b0;
        wt_word_next = 3'd0;
        wt_subband_next = 6'd0;
        y_capture_next = 1'b0;
        t_sum_next = 1'b0;
        t_antenna_next = 2'd0;
        t_probe_next = 8'd0;
        copy_next = 1'b0;
        cn_op_lms_next = 1'b0;
        cn_op_j_next = 1'b0;
        hist_read_next = 1'b0;
        hist_d_next = 2'd0;
        hist_push_next = 1'b0;
        hist_zero_next = 1'b0;
        hist_subband_next = 6'd0;
        tap_read_next = 2'd0;
        tap_subband_next = 12'd0;
        tap_d_next = 4'd0;
        f_capture_next = 1'b0;
        lms_update_next = 1'b0;
        lms_j_next = 1'b0;
        lms_d_next = 2'd0;
        lms_subband_next = 6'd0;
        lms_write_next = 1'b0;
        trk_read_next = 1'b0;
        trk_antenna_next = 2'd0;
        trk_subband_next = 6'd0;
        gain_event_next = 1'b0;
        gain_vector_next = 1'b0;
        gain_sof_next = 1'b0;
        gain_last_next = 1'b0;
        gain_close_next = 1'b0;
        txf_valid_next = 1'b0;
        txf_sof_next = 1'b0;
        txf_subband_next = 6'd0;

        for (k = 0; k < 3; k = k + 1) begin
            at = offset[k];

            // gain event, also for a close-out marker
            if ((st_valid[k] || st_close[k]) && running && (at == GAIN_AT)) begin
                gain_event_next = 1'b1;
                gain_vector_next = st_valid[k];
                gain_sof_next = st_sof[k];
                gain_last_next = (st_sub[k] == 6'd63);
                gain_close_next = st_close[k];
            end

            if (st_valid[k] && running) begin

                // receive weights
                if (hit(at, WT_RX_AT, 7'd4, !L2)) begin
                    wt_read_next = 1'b1;
                    i = index(at[3:0], WT_RX_AT[3:0], !L2);
                    wt_word_next = i[2:0];
                    wt_subband_next = st_sub[k];
                end

                // transmit weights
                if (hit(at, WT_TX_AT, 7'd4, !L2)) begin
                    wt_read_next = 1'b1;
                    i = index(at[3:0], WT_TX_AT[3:0], !L2);
                    wt_word_next = 3'd4 + i[2:0];
                    wt_subband_next = st_sub[k];
                end

                // leakage reads of the tracker
                if (hit(at, TRK_AT, 7'd4, 1'b0) && st_trk[k]) begin
                    trk_read_next = 1'b1;
                    i = index(at[3:0], TRK_AT[3:0], 1'b0);
                    trk_antenna_next = i[1:0];
                    trk_subband_next = st_sub[k];
                end

                // history reads for the FIR and the LMS
                if (hit(at, HIST_FIR_AT, 7'd4, 1'b1) || hit(at, HIST_LMS_AT, 7'd4, 1'b1)) begin
                    hist_read_next = 1'b1;
                    i = hit(at, HIST_FIR_AT, 7'd4, 1'b1) ? index(at[3:0], HIST_FIR_AT[3:0], 1'b1) : index(at[3:0], HIST_LMS_AT[3:0], 1'b1);
                    hist_d_next = i[1:0];
                    hist_subband_next = st_sub[k];
                end

                // history push
                if (at == PUSH_AT) begin
                    hist_push_next = 1'b1;
                    hist_zero_next = st_txdown[k];
                    hist_subband_next = st_sub[k];
                end

                // tap reads, one request per pair of tap memories (j = 0, 1)
                if (hit(at, TAP_FIR_AT, 7'd8, 1'b0) || hit(at, TAP_LMS_AT, 7'd8, 1'b0)) begin
                    i = hit(at, TAP_FIR_AT, 7'd8, 1'b0) ? index(at[3:0], TAP_FIR_AT[3:0], 1'b0) : index(at[3:0], TAP_LMS_AT[3:0], 1'b0);
                    if (i[0]) begin
                        tap_read_next[1] = 1'b1;
                        tap_subband_next[11:6] = st_sub[k];
                        tap_d_next[3:2] = i[2:1];
                    end else begin
                        tap_read_next[0] = 1'b1;
                        tap_subband_next[5:0] = st_sub[k];
                        tap_d_next[1:0] = i[2:1];
                    end
                end

                // receive combine
                if (hit(at, COMB_AT, L2 ? 7'd4 : 7'd8, 1'b0)) begin
                    i = index(at[3:0], COMB_AT[3:0], 1'b0);
                    sp_op_transmit_next = 1'b0;
                    if (L2) begin
                        sp_op_antenna_next = i[1:0];
                        sp_op_delay_next = 1'b0;
                        lane_load_next[1:0] = 2'b11;
                        lane_source_next[1:0] = 2'b00;
                        lane_conj_next[1:0] = 2'b11;
                        lane_clear_next[1:0] = {2{i[1:0] == 2'd0}};
                        lane_acc_select_next[1:0] = 2'b00;
                    end else begin
                        sp_op_antenna_next = i[2:1];
                        sp_op_k_next = i[0];
                        sp_op_delay_next = i[0];
                        lane_load_next[LANES-1] = 1'b1;
                        lane_source_next[LANES-1] = 1'b0;
                        lane_conj_next[LANES-1] = 1'b1;
                        lane_clear_next[LANES-1] = (i[2:1] == 2'd0);
                        lane_acc_select_next[LANES-1] = i[0];
                    end
                end

                // residual FIR, lane k takes output stream k
                if (hit(at, FIR_AT, 7'd8, 1'b0)) begin
                    i = index(at[3:0], FIR_AT[3:0], 1'b0);
                    cn_op_lms_next = 1'b0;
                    cn_op_j_next = i[0];
                    lane_load_next[1:0] = 2'b11;
                    lane_source_next[1:0] = 2'b11;
                    lane_conj_next[1:0] = 2'b00;
                    lane_clear_next[1:0] = {2{i[2:0] == 3'd0}};
                    lane_acc_select_next[1:0] = 2'b00;
                end

                // transmit spread
                if (hit(at, TX_AT, L2 ? 7'd4 : 7'd8, 1'b0)) begin
                    i = index(at[3:0], TX_AT[3:0], 1'b0);
                    sp_op_transmit_next = 1'b1;
                    if (L2) begin
                        sp_op_antenna_next = i[1:0];
                        sp_op_delay_next = 1'b0;
                        lane_load_next[1:0] = 2'b11;
                        lane_source_next[1:0] = 2'b00;
                        lane_conj_next[1:0] = 2'b00;
                        lane_clear_next[1:0] = 2'b11;
                        lane_acc_select_next[1:0] = 2'b00;
                    end else begin
                        sp_op_antenna_next = i[2:1];
                        sp_op_k_next = i[0];
                        sp_op_delay_next = i[0];
                        lane_load_next[LANES-1] = 1'b1;
                        lane_source_next[LANES-1] = 1'b0;
                        lane_conj_next[LANES-1] = 1'b0;
                        lane_clear_next[LANES-1] = !i[0];
                        lane_acc_select_next[LANES-1] = 1'b0;
                    end
                end

                // LMS products e_k * conj(zh_j[d])
                if (hit(at, LMS_AT, 7'd8, 1'b0)) begin
                    i = index(at[3:0], LMS_AT[3:0], 1'b0);
                    cn_op_lms_next = 1'b1;
                    cn_op_j_next = i[0];
                    lane_load_next[1:0] = 2'b11;
                    lane_source_next[1:0] = 2'b11;
                    lane_conj_next[1:0] = 2'b11;
                    lane_clear_next[1:0] = 2'b11;
                    lane_acc_select_next[1:0] = 2'b00;
                end

                // LMS tap update
                if (hit(at, UPDATE_AT, 7'd8, 1'b0)) begin
                    i = index(at[3:0], UPDATE_AT[3:0], 1'b0);
                    lms_update_next = 1'b1;
                    lms_j_next = i[0];
                    lms_d_next = i[2:1];
                    lms_subband_next = st_sub[k];
                    lms_write_next = st_lms[k];
                end

                // result captures
                if (at == Y_AT) begin
                    y_capture_next = 1'b1;
                end
                if (at == F_AT) begin
                    f_capture_next = 1'b1;
                end
                if (at == COPY_AT) begin
                    copy_next = 1'b1;
                end
                if (hit(at, TSUM_AT, 7'd4, !L2)) begin
                    t_sum_next = 1'b1;
                    i = index(at[3:0], TSUM_AT[3:0], !L2);
                    t_antenna_next = i[1:0];
                    t_probe_next = stage_probe[k];
                end

                // tx crossing
                if (at == TXF_AT) begin
                    txf_valid_next = 1'b1;
                    txf_sof_next = st_sof[k];
                    txf_subband_next = st_sub[k];
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_load <= {LANES{1'b0}};
            lane_source <= {LANES{1'b0}};
            lane_conj <= {LANES{1'b0}};
            lane_clear <= {LANES{1'b0}};
            lane_acc_select <= {LANES{1'b0}};
            sp_op_transmit <= 1'b0;
            sp_op_antenna <= 2'd0;
            sp_op_k <= 1'b0;
            sp_op_delay <= 1'b0;
            wt_read <= 1'b0;
            wt_word <= 3'd0;
            wt_subband <= 6'd0;
            y_capture <= 1'b0;
            t_sum <= 1'b0;
            t_antenna <= 2'd0;
            t_probe <= 8'd0;
            copy <= 1'b0;
            cn_op_lms <= 1'b0;
            cn_op_j <= 1'b0;
            hist_read <= 1'b0;
            hist_d <= 2'd0;
            hist_push <= 1'b0;
            hist_zero <= 1'b0;
            hist_subband <= 6'd0;
            tap_read <= 2'd0;
            tap_subband <= 12'd0;
            tap_d <= 4'd0;
            f_capture <= 1'b0;
            lms_update <= 1'b0;
            lms_j <= 1'b0;
            lms_d <= 2'd0;
            lms_subband <= 6'd0;
            lms_write <= 1'b0;
            trk_read <= 1'b0;
            trk_antenna <= 2'd0;
            trk_subband <= 6'd0;
            gain_event <= 1'b0;
            gain_vector <= 1'b0;
            gain_sof <= 1'b0;
            gain_last <= 1'b0;
            gain_close <= 1'b0;
            txf_valid <= 1'b0;
            txf_sof <= 1'b0;
            txf_subband <= 6'd0;
        end else begin
            lane_load <= lane_load_next;
            lane_source <= lane_source_next;
            lane_conj <= lane_conj_next;
            lane_clear <= lane_clear_next;
            lane_acc_select <= lane_acc_select_next;
            sp_op_transmit <= sp_op_transmit_next;
            sp_op_antenna <= sp_op_antenna_next;
            sp_op_k <= sp_op_k_next;
            sp_op_delay <= sp_op_delay_next;
            wt_read <= wt_read_next;
            wt_word <= wt_word_next;
            wt_subband <= wt_subband_next;
            y_capture <= y_capture_next;
            t_sum <= t_sum_next;
            t_antenna <= t_antenna_next;
            t_probe <= t_probe_next;
            copy <= copy_next;
            cn_op_lms <= cn_op_lms_next;
            cn_op_j <= cn_op_j_next;
            hist_read <= hist_read_next;
            hist_d <= hist_d_next;
            hist_push <= hist_push_next;
            hist_zero <= hist_zero_next;
            hist_subband <= hist_subband_next;
            tap_read <= tap_read_next;
            tap_subband <= tap_subband_next;
            tap_d <= tap_d_next;
            f_capture <= f_capture_next;
            lms_update <= lms_update_next;
            lms_j <= lms_j_next;
            lms_d <= lms_d_next;
            lms_subband <= lms_subband_next;
            lms_write <= lms_write_next;
            trk_read <= trk_read_next;
            trk_antenna <= trk_antenna_next;
            trk_subband <= trk_subband_next;
            gain_event <= gain_event_next;
            gain_vector <= gain_vector_next;
            gain_sof <= gain_sof_next;
            gain_last <= gain_last_next;
            gain_close <= gain_close_next;
            txf_valid <= txf_valid_next;
            txf_sof <= txf_sof_next;
            txf_subband <= txf_subband_next;
        end
    end

    // slot strobes for the refresh engine, tap clearing and register-port access
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wt_go <= 1'b0;
            leak_go <= 1'b0;
            clear_go <= 1'b0;
            clear_d <= 2'd0;
            bus_wt_go <= 1'b0;
            bus_hist_go <= 1'b0;
            bus_tapa_go <= 1'b0;
            bus_tapb_go <= 1'b0;
            bus_leak_go <= 1'b0;
        end else begin
            wt_go <= wt_go_next;
            leak_go <= running && (slot == SLOT_LEAK_GO);
            clear_go <= running && (slot >= SLOT_CLEAR) && (slot < SLOT_CLEAR + 5'd4);
            clear_d <= slot[1:0] - SLOT_CLEAR[1:0];
            bus_wt_go <= running && (slot == SLOT_BUS_WT);
            bus_hist_go <= running && (slot == SLOT_BUS_HIS);
            bus_tapa_go <= running && (slot == SLOT_BUS_TPA);
            bus_tapb_go <= running && (slot == SLOT_BUS_TPB);
            bus_leak_go <= running && (slot == SLOT_BUS_LK);
        end
    end

    // dropped vectors at a full tx crossing, gate open during reset as above
    wire drops_clk;

    fbc_clock_gate u_drops_gate (
        .clk         (clk),
        .enable      ((txf_valid && !txf_ready && (tx_drops != 16'hFFFF)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (drops_clk)
    );

    always @(posedge drops_clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_drops <= 16'd0;
        end else begin
            tx_drops <= tx_drops + 16'd1;
        end
    end

    // park once rx has stopped, its crossing stayed empty and the pipeline drained
    assign pipeline_empty = !st_valid[0] && !st_valid[1] && !st_valid[2] && !st_close[0] && !st_close[1] && !st_close[2] && !rxf_ready && !close_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            empty_count <= 3'd0;
            sched_parked <= 1'b0;
        end else begin
            if (!rx_parked || rxf_valid) begin
                empty_count <= 3'd0;
            end else if (empty_count != 3'd4) begin
                empty_count <= empty_count + 3'd1;
            end
            if (!park_req) begin
                sched_parked <= 1'b0;
            end else if (rx_parked && (empty_count == 3'd4) && pipeline_empty && running) begin
                sched_parked <= 1'b1;
            end
        end
    end

endmodule
