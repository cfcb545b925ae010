// Grant waits of the leakage and weight arbiters under the heaviest traffic
`timescale 1ns / 1ps

module jacobi_grants_tb;

    parameter integer LANES = 2;
    localparam integer II = (LANES == 3) ? 16 : 24;

    // Checks of the weight window that a vector of the subband blocks: at
    // two lanes a vector is in flight at three of them, at three lanes at two.
    // At two lanes a vector of the same subband can pop as the one before
    // leaves, so a frame of one to three vectors blocks three checks more.
    localparam integer BLOCKED = (LANES == 3) ? 2 : 3;
    localparam integer SHORT_EXTRA = (LANES == 3) ? 0 : 3 * II;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.255 clk = ~clk;

    // bounds, overridden only to see the checks fail
    int leak_bound;
    int weight_bound;
    int short_percent;
    bit short_repeat;
    int requests;

    initial begin
        short_percent = 0;
        short_repeat = 0;
        void'($value$plusargs("short_percent=%d", short_percent));
        short_repeat = $test$plusargs("short_repeat");
        leak_bound = II;
        weight_bound = (BLOCKED + 1) * II + 1;
        if (short_percent > 0)
            weight_bound = weight_bound + SHORT_EXTRA;
        void'($value$plusargs("leak_bound=%d", leak_bound));
        void'($value$plusargs("weight_bound=%d", weight_bound));
        requests = 4000;
        void'($value$plusargs("requests=%d", requests));
    end

    // datapath side
    wire         init_all_done;
    wire         spatial_init_done;
    wire         tracker_init_done;
    reg          rxf_valid = 1'b0;
    wire         rxf_ready;
    reg          rxf_sof = 1'b0;
    reg  [5:0]   rxf_subband = 6'd0;
    wire         pop;
    wire         txf_valid;
    wire         txf_sof;
    wire [5:0]   txf_subband;
    wire [15:0]  tx_drops;
    wire         sched_parked;
    wire [111:0] x;

    // refresh side
    reg          jac_leak_req = 1'b0;
    reg  [5:0]   jac_leak_subband = 6'd0;
    wire         leak_jac_grant;
    wire         leak_jac_valid;
    wire [127:0] leak_jac_data;
    reg          jac_wt_req = 1'b0;
    reg  [5:0]   jac_wt_subband = 6'd0;
    wire         wt_jac_grant;
    reg          jac_wt_valid = 1'b0;
    wire         clear_request;
    wire [5:0]   clear_subband;

    // register port
    reg          mem_req = 1'b0;
    reg          mem_write = 1'b0;
    reg  [3:0]   mem_sel = 4'd1;
    reg  [10:0]  mem_addr = 11'd0;
    reg  [63:0]  mem_wdata = 64'd0;
    wire         spatial_mem_ack;
    wire         tracker_mem_ack;
    wire [63:0]  spatial_mem_rdata;
    wire [63:0]  tracker_mem_rdata;

    assign init_all_done = spatial_init_done & tracker_init_done;

    // strobes of the schedule
    wire [LANES-1:0] lane_load, lane_source, lane_conj, lane_clear, lane_acc_select;
    wire             sp_op_transmit, sp_op_k, sp_op_delay, wt_read, y_capture, t_sum, copy, wt_go, bus_wt_go;
    wire [1:0]       sp_op_antenna, t_antenna, hist_d, tap_read, lms_d, clear_d, trk_antenna;
    wire [2:0]       wt_word;
    wire [5:0]       wt_subband, hist_subband, lms_subband, trk_subband;
    wire [7:0]       t_probe, trk_probe;
    wire             cn_op_lms, cn_op_j, hist_read, hist_push, hist_zero, f_capture, lms_update, lms_j, lms_write;
    wire [11:0]      tap_subband;
    wire [3:0]       tap_d;
    wire             clear_go, bus_hist_go, bus_tapa_go, bus_tapb_go, trk_read, leak_go, bus_leak_go;
    wire             gain_event, gain_vector, gain_sof, gain_last, gain_close;

    fbc_sched #(
        .LANES (LANES)
    ) u_sched (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (1'b0),
        .init_all_done   (init_all_done),
        .rxf_valid       (rxf_valid),
        .rxf_ready       (rxf_ready),
        .rxf_sof         (rxf_sof),
        .rxf_subband     (rxf_subband),
        .rxf_peer_down   (1'b0),
        .pop             (pop),
        .txf_valid       (txf_valid),
        .txf_ready       (1'b1),
        .txf_sof         (txf_sof),
        .txf_subband     (txf_subband),
        .txf_peer_down   (1'b0),
        .tx_drops        (tx_drops),
        .park_req        (1'b0),
        .rx_parked       (1'b0),
        .sched_parked    (sched_parked),
        .lms_enable      (1'b1),
        .tracker_enable  (1'b1),
        .probe_delay     (4'd2),
        .jac_wt_req      (jac_wt_req),
        .jac_wt_subband  (jac_wt_subband),
        .lane_load       (lane_load),
        .lane_source     (lane_source),
        .lane_conj       (lane_conj),
        .lane_clear      (lane_clear),
        .lane_acc_select (lane_acc_select),
        .sp_op_transmit  (sp_op_transmit),
        .sp_op_antenna   (sp_op_antenna),
        .sp_op_k         (sp_op_k),
        .sp_op_delay     (sp_op_delay),
        .wt_read         (wt_read),
        .wt_word         (wt_word),
        .wt_subband      (wt_subband),
        .y_capture       (y_capture),
        .t_sum           (t_sum),
        .t_antenna       (t_antenna),
        .t_probe         (t_probe),
        .copy            (copy),
        .wt_go           (wt_go),
        .bus_wt_go       (bus_wt_go),
        .cn_op_lms       (cn_op_lms),
        .cn_op_j         (cn_op_j),
        .hist_read       (hist_read),
        .hist_d          (hist_d),
        .hist_push       (hist_push),
        .hist_zero       (hist_zero),
        .hist_subband    (hist_subband),
        .tap_read        (tap_read),
        .tap_subband     (tap_subband),
        .tap_d           (tap_d),
        .f_capture       (f_capture),
        .lms_update      (lms_update),
        .lms_j           (lms_j),
        .lms_d           (lms_d),
        .lms_subband     (lms_subband),
        .lms_write       (lms_write),
        .clear_go        (clear_go),
        .clear_d         (clear_d),
        .bus_hist_go     (bus_hist_go),
        .bus_tapa_go     (bus_tapa_go),
        .bus_tapb_go     (bus_tapb_go),
        .trk_read        (trk_read),
        .trk_antenna     (trk_antenna),
        .trk_subband     (trk_subband),
        .trk_probe       (trk_probe),
        .leak_go         (leak_go),
        .bus_leak_go     (bus_leak_go),
        .gain_event      (gain_event),
        .gain_vector     (gain_vector),
        .gain_sof        (gain_sof),
        .gain_last       (gain_last),
        .gain_close      (gain_close)
    );

    // memories are not modelled, the waits do not depend on their contents
    wire         weights_enable, weights_write;
    wire [8:0]   weights_addr;
    wire [63:0]  weights_wdata;
    wire [32*LANES-1:0] spatial_a, spatial_b;
    wire [63:0]  y, z_tx;
    wire [127:0] txf_data;

    fbc_spatial #(
        .LANES (LANES)
    ) u_spatial (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
        .init_done         (spatial_init_done),
        .weights_enable    (weights_enable),
        .weights_write     (weights_write),
        .weights_addr      (weights_addr),
        .weights_wdata     (weights_wdata),
        .weights_rdata     (64'd0),
        .pop               (pop),
        .rxf_data          (112'd0),
        .x                 (x),
        .wt_read           (wt_read),
        .wt_word           (wt_word),
        .wt_subband        (wt_subband),
        .sp_op_transmit    (sp_op_transmit),
        .sp_op_antenna     (sp_op_antenna),
        .sp_op_k           (sp_op_k),
        .sp_op_delay       (sp_op_delay),
        .y_capture         (y_capture),
        .t_sum             (t_sum),
        .t_antenna         (t_antenna),
        .t_probe           (t_probe),
        .copy              (copy),
        .wt_go             (wt_go),
        .bus_wt_go         (bus_wt_go),
        .probe_level       (8'd8),
        .acc0_re           ({36*LANES{1'b0}}),
        .acc0_im           ({36*LANES{1'b0}}),
        .acc1_re           ({36*LANES{1'b0}}),
        .acc1_im           ({36*LANES{1'b0}}),
        .spatial_a         (spatial_a),
        .spatial_b         (spatial_b),
        .y                 (y),
        .z                 (64'd0),
        .z_tx              (z_tx),
        .txf_data          (txf_data),
        .jac_wt_req        (jac_wt_req),
        .jac_wt_subband    (jac_wt_subband),
        .jac_wt_clear_taps (1'b0),
        .wt_jac_grant      (wt_jac_grant),
        .jac_wt_valid      (jac_wt_valid),
        .jac_wt_data       (64'd0),
        .clear_request     (clear_request),
        .clear_subband     (clear_subband),
        .mem_req           (mem_req),
        .mem_write         (mem_write),
        .mem_sel           (mem_sel),
        .mem_addr          (mem_addr),
        .mem_wdata         (mem_wdata),
        .mem_ack           (spatial_mem_ack),
        .mem_rdata         (spatial_mem_rdata)
    );

    wire         leak0_enable, leak0_write, leak1_enable, leak1_write;
    wire [7:0]   leak0_addr, leak1_addr;
    wire [63:0]  leak0_wdata, leak1_wdata;
    wire [18:0]  leak_level;

    fbc_tracker u_tracker (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
        .init_done        (tracker_init_done),
        .leak0_enable     (leak0_enable),
        .leak0_write      (leak0_write),
        .leak0_addr       (leak0_addr),
        .leak0_wdata      (leak0_wdata),
        .leak0_rdata      (64'd0),
        .leak1_enable     (leak1_enable),
        .leak1_write      (leak1_write),
        .leak1_addr       (leak1_addr),
        .leak1_wdata      (leak1_wdata),
        .leak1_rdata      (64'd0),
        .trk_read         (trk_read),
        .trk_antenna      (trk_antenna),
        .trk_subband      (trk_subband),
        .trk_probe        (trk_probe),
        .leak_go          (leak_go),
        .bus_leak_go      (bus_leak_go),
        .track_shift      (4'd6),
        .x                (x),
        .leak_level       (leak_level),
        .jac_leak_req     (jac_leak_req),
        .jac_leak_subband (jac_leak_subband),
        .leak_jac_grant   (leak_jac_grant),
        .leak_jac_valid   (leak_jac_valid),
        .leak_jac_data    (leak_jac_data),
        .mem_req          (mem_req),
        .mem_write        (mem_write),
        .mem_sel          (mem_sel),
        .mem_addr         (mem_addr),
        .mem_wdata        (mem_wdata),
        .mem_ack          (tracker_mem_ack),
        .mem_rdata        (tracker_mem_rdata)
    );

    int cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Channelizer at full rate: the crossing always holds the next vector.
    // Frames are 64 subbands in order. With short_percent a frame ends after
    // subband 0, 1 or 2 and a whole frame follows, or with short_repeat
    // another short one may.
    int frame_length = 64;

    always @(posedge clk) begin
        if (!rst_n) begin
            rxf_valid <= 1'b0;
        end else if (!rxf_valid || pop) begin
            if (rxf_valid && ((rxf_subband == 6'd63) || (rxf_subband == frame_length - 1))) begin
                rxf_sof <= 1'b1;
                rxf_subband <= 6'd0;
                if (((frame_length == 64) || short_repeat) && ($urandom_range(0, 99) < short_percent))
                    frame_length = $urandom_range(1, 3);
                else
                    frame_length = 64;
            end else if (rxf_valid) begin
                rxf_sof <= 1'b0;
                rxf_subband <= rxf_subband + 6'd1;
            end else begin
                rxf_sof <= 1'b1;
                rxf_subband <= 6'd0;
            end
            rxf_valid <= 1'b1;
        end
    end

    // Register port: an access to leak0, leak1 or weights is always pending,
    // more than the packet port can ask for.
    always @(posedge clk) begin
        if (!rst_n) begin
            mem_req <= 1'b0;
        end else if (mem_req && (spatial_mem_ack || tracker_mem_ack)) begin
            mem_req <= 1'b0;
        end else if (!mem_req) begin
            mem_req <= 1'b1;
            mem_write <= $urandom_range(0, 1);
            case ($urandom_range(0, 2))
                0: mem_sel <= 4'd1;
                1: mem_sel <= 4'd2;
                default: mem_sel <= 4'd5;
            endcase
            mem_addr <= $urandom_range(0, 255);
            mem_wdata <= {$urandom, $urandom};
        end
    end

    // Leakage requests as the engine makes them: up until the grant, down the
    // cycle after, at random phases after the previous read is in.
    int leak_pause = 600;
    int leak_rows = 0;
    int leak_grants = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            jac_leak_req <= 1'b0;
        end else if (jac_leak_req && leak_jac_grant) begin
            jac_leak_req <= 1'b0;
            leak_rows = 4;
        end else if (leak_rows > 0) begin
            if (leak_jac_valid) begin
                leak_rows--;
                if (leak_rows == 0)
                    leak_pause = $urandom_range(0, 3 * II);
            end
        end else if (!jac_leak_req) begin
            if (leak_pause > 0) begin
                leak_pause--;
            end else begin
                jac_leak_req <= 1'b1;
                jac_leak_subband <= $urandom_range(0, 63);
            end
        end
    end

    // Weight requests as the engine makes them, with eight words after the
    // grant. Half of them are for the subband that the crossing offers next,
    // the vector that can hold the window longest.
    int wt_pause = 600;
    int wt_words = 0;
    int wt_grants = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            jac_wt_req <= 1'b0;
            jac_wt_valid <= 1'b0;
        end else if (jac_wt_req && wt_jac_grant) begin
            jac_wt_req <= 1'b0;
            jac_wt_valid <= 1'b1;
            wt_words = 1;
        end else if (jac_wt_valid) begin
            if (wt_words == 8) begin
                jac_wt_valid <= 1'b0;
                wt_pause = $urandom_range(0, 5 * II);
            end
            wt_words++;
        end else if (!jac_wt_req) begin
            if (wt_pause > 0) begin
                wt_pause--;
            end else begin
                jac_wt_req <= 1'b1;
                if ($urandom_range(0, 1))
                    jac_wt_subband <= rxf_subband;
                else
                    jac_wt_subband <= $urandom_range(0, 63);
            end
        end
    end

    // wait checks: cycles from the first cycle of a request to its grant
    int passed = 0;
    int failed = 0;
    int leak_rise = 0;
    int wt_rise = 0;
    int leak_worst = 0;
    int wt_worst = 0;
    logic leak_req_seen = 1'b0;
    logic wt_req_seen = 1'b0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL %s", what);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            if (jac_leak_req && !leak_req_seen)
                leak_rise = cycle;
            leak_req_seen <= jac_leak_req && !leak_jac_grant;
            if (jac_leak_req && leak_jac_grant) begin
                if (cycle - leak_rise > leak_worst)
                    leak_worst = cycle - leak_rise;
                check(cycle - leak_rise <= leak_bound,
                      $sformatf("leakage grant at cycle %0d waited %0d cycles, bound %0d", cycle, cycle - leak_rise, leak_bound));
                leak_grants++;
            end
            if (jac_wt_req && !wt_req_seen)
                wt_rise = cycle;
            wt_req_seen <= jac_wt_req && !wt_jac_grant;
            if (jac_wt_req && wt_jac_grant) begin
                if (cycle - wt_rise > wt_worst)
                    wt_worst = cycle - wt_rise;
                check(cycle - wt_rise <= weight_bound,
                      $sformatf("weight grant of subband %0d at cycle %0d waited %0d cycles, bound %0d", jac_wt_subband, cycle, cycle - wt_rise, weight_bound));
                wt_grants++;
            end
        end
    end

    initial begin
        repeat (5) @(negedge clk);
        rst_n <= 1'b1;
        wait (wt_grants >= requests);
        @(negedge clk);
        check(!jac_leak_req || (cycle - leak_rise <= leak_bound), $sformatf("leakage request open for %0d cycles at the end", cycle - leak_rise));
        check(!jac_wt_req || (cycle - wt_rise <= weight_bound), $sformatf("weight request open for %0d cycles at the end", cycle - wt_rise));
        check(leak_worst == leak_bound, $sformatf("worst leakage wait %0d reaches the bound %0d", leak_worst, leak_bound));
        check(wt_worst == weight_bound, $sformatf("worst weight wait %0d reaches the bound %0d", wt_worst, weight_bound));
        $display("LANES=%0d short_percent=%0d: %0d leakage grants, %0d weight grants", LANES, short_percent, leak_grants, wt_grants);
        $display("FIGURE leak_grant_wait %0d", leak_worst);
        $display("FIGURE weight_grant_wait %0d", wt_worst);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // a request that is never granted ends the run
    initial begin
        #(8.51 * 2000 * (requests + 100));
        $display("FAIL run did not finish: weight request of subband %0d open since cycle %0d", jac_wt_subband, wt_rise);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
