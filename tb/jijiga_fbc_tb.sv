// Self-checking top-level testbench of jijiga_fbc
`timescale 1ns/1ps

module jijiga_fbc_tb;
  import fbc_ref_pkg::*;

  // register map
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0001;
  localparam logic [15:0] REG_STATUS      = 16'h0002;
  localparam logic [15:0] REG_PROBE_LEVEL = 16'h0003;
  localparam logic [15:0] REG_PROBE_DELAY = 16'h0004;
  localparam logic [15:0] REG_TRACK_SHIFT = 16'h0005;
  localparam logic [15:0] REG_LMS_SHIFT   = 16'h0006;
  localparam logic [15:0] REG_RELAY_GAIN  = 16'h0007;
  localparam logic [15:0] REG_TX_DROPS    = 16'h0008;
  localparam logic [15:0] REG_PASSES      = 16'h0009;
  localparam logic [15:0] REG_PASS_CYCLES = 16'h000A;
  localparam logic [15:0] REG_GAIN_LIMIT  = 16'h000B;
  localparam logic [31:0] ID_VALUE        = 32'h4642_4331;

  localparam int SEL_LEAK0   = 1;
  localparam int SEL_LEAK1   = 2;
  localparam int SEL_EIG_RX  = 3;
  localparam int SEL_EIG_TX  = 4;
  localparam int SEL_WEIGHTS = 5;
  localparam int SEL_TAPS0   = 6;
  localparam int SEL_HISTORY = 10;

  localparam logic [7:0] ST_DONE        = 8'h00;
  localparam logic [7:0] ST_BAD_COMMAND = 8'h01;
  localparam logic [7:0] ST_UNAVAILABLE = 8'h02;
  localparam logic [7:0] ST_UNMAPPED    = 8'h03;
  localparam logic [7:0] ST_ABANDONED   = 8'hFF;

  // limits taken from the requirements
  localparam int     VECTOR_CYCLES_MAX  = 36;
  localparam int     REFRESH_CYCLES_MAX = 11750;
  localparam longint DETECT_CYCLES_MAX  = 64;
  localparam longint TWO_FRAMES_CYCLES  = 2 * 64 * 36;
  localparam longint STOP_ACK_CYCLES    = 2 * 64 * 36;
  localparam longint RELEASE_CYCLES     = 1000;
  localparam longint ACK_AFTER_TX_CYCLES = 34;

  // Bench count of a refresh pass against PASS_CYCLES: one write crossing,
  // one STATUS poll round trip and the response bytes fit in this margin.
  localparam longint REFRESH_COUNT_MARGIN = 250;

  // pass time with an open eigenbasis read against a quiet pass
  localparam longint TORN_PASS_MARGIN = 64;

  // ---------------------------------------------------------------------
  // clocks

  real    core_period = 8.51;
  real    rx_period   = 16.276;
  real    tx_period   = 16.276;
  real    cfg_period  = 40.0;

  logic   core_clk = 1'b0;
  logic   rx_clk   = 1'b0;
  logic   tx_clk   = 1'b0;
  logic   cfg_clk  = 1'b0;

  bit     rx_run = 1'b1;
  bit     tx_run = 1'b1;
  bit     rx_stopped = 1'b0;
  bit     tx_stopped = 1'b0;
  real    rx_restart_delay = 0.0;
  real    tx_restart_delay = 0.0;
  longint rx_last_rise_cycle = 0;
  longint tx_last_rise_cycle = 0;
  real    rx_first_rise_time = 0.0;
  real    tx_first_rise_time = 0.0;

  longint core_cycle = 0;
  real    cfg_edge_time = -1.0;

  logic   core_rst_n = 1'b0;
  logic   rx_rst_n   = 1'b0;
  logic   tx_rst_n   = 1'b0;
  logic   cfg_rst_n  = 1'b0;

  // ---------------------------------------------------------------------
  // dut

  logic         rxs_valid = 1'b0;
  logic         rxs_sof = 1'b0;
  logic [5:0]   rxs_subband = 6'd0;
  logic [111:0] rxs_data = 112'd0;
  wire          rxs_ready;
  wire          txs_valid;
  wire          txs_sof;
  wire [5:0]    txs_subband;
  wire [127:0]  txs_data;
  logic         txs_ready = 1'b1;
  logic         pkt_in_valid = 1'b0;
  logic [7:0]   pkt_in_data = 8'd0;
  wire          pkt_in_ready;
  wire          pkt_out_valid;
  wire [7:0]    pkt_out_data;
  logic         pkt_out_ready = 1'b1;
  logic         sup_stop_req = 1'b0;
  wire          sup_stop_ack;
  wire [7:0]    rf_gain;
  wire          rf_gain_valid;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire [7:0]    scan_out;

  jijiga_fbc dut (
    .core_clk      (core_clk),
    .rx_clk        (rx_clk),
    .tx_clk        (tx_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst_n),
    .tx_rst_n      (tx_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .rxs_valid     (rxs_valid),
    .rxs_ready     (rxs_ready),
    .rxs_sof       (rxs_sof),
    .rxs_subband   (rxs_subband),
    .rxs_data      (rxs_data),
    .txs_valid     (txs_valid),
    .txs_ready     (txs_ready),
    .txs_sof       (txs_sof),
    .txs_subband   (txs_subband),
    .txs_data      (txs_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_data  (pkt_out_data),
    .sup_stop_req  (sup_stop_req),
    .sup_stop_ack  (sup_stop_ack),
    .rf_gain       (rf_gain),
    .rf_gain_valid (rf_gain_valid),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------
  // run control and random numbers

  string          test_name = "workload";
  bit             test_finished = 1'b0;
  int             seed = 1;
  int             errors = 0;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  real            run_limit_ns = 2.0e6;

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0t] BENCH ERROR (%s): %s", $realtime, test_name, message);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    rng_state = rng_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < test_name.len(); i++) rng_state = rng_state * 31 + test_name[i];
    if (rng_state == 0) rng_state = 1;
  end

  // ---------------------------------------------------------------------
  // clock generators; rx_clk and tx_clk stop low after a whole period

  initial begin
    #0.3;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) core_cycle = core_cycle + 1;

  initial begin
    #1.7;
    forever begin
      if (!rx_run) begin
        rx_stopped = 1'b1;
        wait (rx_run);
        #(rx_restart_delay);
        rx_stopped = 1'b0;
        rx_first_rise_time = $realtime;
      end
      rx_clk = 1'b1;
      rx_last_rise_cycle = core_cycle;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      #(rx_period / 2.0);
    end
  end

  initial begin
    #5.9;
    forever begin
      if (!tx_run) begin
        tx_stopped = 1'b1;
        wait (tx_run);
        #(tx_restart_delay);
        tx_stopped = 1'b0;
        tx_first_rise_time = $realtime;
      end
      tx_clk = 1'b1;
      tx_last_rise_cycle = core_cycle;
      #(tx_period / 2.0);
      tx_clk = 1'b0;
      #(tx_period / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      cfg_clk = 1'b1;
      cfg_edge_time = $realtime;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0);
    end
  end

  task automatic wait_core_cycles(longint count);
    longint target;
    target = core_cycle + count;
    while (core_cycle < target) @(posedge core_clk);
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // drive point just after a cfg edge
  task automatic cfg_align();
    if ($realtime == cfg_edge_time) #1;
  endtask

  // ---------------------------------------------------------------------
  // loss windows: vectors accepted inside one may be lost, and frames at
  // the transmit pins may end early inside one

  real win_start [$];
  real win_end [$];

  function automatic int open_window();
    real pre;
    pre = 32.0 * 36.0 * core_period;
    win_start.push_back($realtime - pre);
    win_end.push_back(1.0e18);
    return win_start.size() - 1;
  endfunction

  function automatic void close_window(int id);
    win_end[id] = $realtime;
  endfunction

  function automatic bit in_window(real t);
    for (int i = 0; i < win_start.size(); i++) begin
      if (t >= win_start[i] && t <= win_end[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // receive source: whole frames of subbands 0..63, valid held high

  settings_t    src_settings = reset_settings();
  bit           src_on = 1'b0;
  bit           src_idle_req = 1'b0;
  bit           src_zero = 1'b0;
  bit           src_zero_next = 1'b0;
  int           src_skip_subband = -1;
  logic [5:0]   pres_subband = 6'd0;
  logic [111:0] pres_data = 112'd0;
  settings_t    pres_settings = reset_settings();
  bit           pres_zero = 1'b0;
  longint       rx_accepts = 0;
  real          order_error_time = 0.0;
  int           resync_from = -1;

  rx_vector_t   rx_q [$];
  real          rx_time [$];
  longint       rx_cycle [$];

  function automatic logic [111:0] random_data();
    logic [111:0] d;
    int level;
    level = rand_range(0, 3);
    for (int p = 0; p < 8; p++) begin
      if (level == 0) d[14 * p +: 14] = 14'(rand_range(-64, 63));
      else if (level == 1) d[14 * p +: 14] = 14'(rand_range(-1024, 1023));
      else d[14 * p +: 14] = rand32();
    end
    return d;
  endfunction

  function automatic void present(logic [5:0] subband);
    if (subband == 6'd0) src_zero = src_zero_next;
    pres_subband = subband;
    pres_zero = src_zero;
    pres_settings = src_settings;
    pres_data = src_zero ? 112'd0 : random_data();
  endfunction

  // channelizer restarts its frame, as after its own reset
  function automatic void source_restart_frame();
    present(6'd0);
  endfunction

  always @(posedge rx_clk) begin
    if (rxs_valid && rxs_ready) begin
      rx_vector_t v;
      if (!rx_rst_n) fail("rx vector accepted while rx_rst_n is low");
      if (sup_stop_ack && sup_stop_req) fail("rx vector accepted while the core is stopped");
      v.sof = rxs_sof;
      v.subband = rxs_subband;
      v.data = rxs_data;
      v.settings = pres_settings;
      rx_q.push_back(v);
      rx_time.push_back($realtime);
      rx_cycle.push_back(core_cycle);
      rx_accepts++;
      if (pres_subband == 6'd63 && src_idle_req) begin
        src_on = 1'b0;
        src_idle_req = 1'b0;
        present(6'd0);
      end else if (src_skip_subband >= 0 && int'(pres_subband) + 1 == src_skip_subband) begin
        present(pres_subband + 6'd2);
        src_skip_subband = -1;
        resync_from = rx_q.size();
        order_error_time = $realtime;
      end else begin
        present(pres_subband + 6'd1);
      end
    end
    if (!rx_rst_n && rxs_ready) fail("rxs_ready high while rx_rst_n is low");
    #1;
    rxs_valid = src_on;
    rxs_sof = (pres_subband == 6'd0);
    rxs_subband = pres_subband;
    rxs_data = pres_data;
  end

  task automatic source_start();
    if (!src_on) begin
      present(6'd0);
      src_on = 1'b1;
    end
  endtask

  task automatic source_stop_at_frame_end();
    longint start;
    if (!src_on) return;
    src_idle_req = 1'b1;
    start = core_cycle;
    while (src_on) begin
      @(posedge core_clk);
      if (core_cycle - start > 64 * 400) begin
        fail("source never reached the end of its frame");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // transmit sink and scoreboard

  localparam int TX_ALWAYS = 0;
  localparam int TX_LOW    = 1;
  localparam int TX_RANDOM = 2;

  int         tx_mode = TX_ALWAYS;
  bit         tx_disturbed = 1'b0;
  bit         tx_prev_stall = 1'b0;
  tx_vector_t tx_prev;
  int         tx_last_subband = -1;
  longint     tx_count = 0;
  real        tx_last_time = 0.0;
  longint     tx_last_cycle = 0;

  fbc_model   model;
  fbc_model   fresh;
  bit         fresh_pending = 1'b0;
  real        fresh_time = 0.0;
  bit         stateless = 1'b0;
  int         frame_alternatives [$];
  int         sb_ptr = 0;

  bit         resume_wait = 1'b0;
  real        resume_rx_from = 0.0;
  real        resume_tx_from = 0.0;
  int         resume_index = -1;
  longint     resume_from_cycle = 0;
  string      resume_what = "";

  initial begin
    model = new;
    fresh = new;
    trial = new;
    foreach (switch_pending[s]) switch_pending[s] = 1'b0;
  end

  function automatic string vector_text(tx_vector_t v);
    return $sformatf("sof %0d subband %0d data %032h", v.sof, v.subband, v.data);
  endfunction

  function automatic bit predicts(fbc_model m, int index, int fnum, tx_vector_t tv);
    logic [127:0] out;
    if (rx_q[index].sof != tv.sof || rx_q[index].subband != tv.subband) return 1'b0;
    out = m.step(rx_q[index], fnum, 1'b0, 1'b0);
    return out == tv.data;
  endfunction

  function automatic void note_resume(int index);
    bit hit;
    longint took;
    if (!resume_wait || !rx_q[index].sof) return;
    hit = rx_time[index] >= resume_rx_from && $realtime >= resume_tx_from;
    if (!hit) return;
    resume_wait = 1'b0;
    resume_index = index;
    took = core_cycle - resume_from_cycle;
    $display("[%0t] %s: stream whole again after %0d core cycles", $realtime, resume_what, took);
    if (took > TWO_FRAMES_CYCLES) begin
      fail($sformatf("%s: first whole frame after %0d core cycles, more than two frames (%0d)",
                     resume_what, took, TWO_FRAMES_CYCLES));
    end
  endfunction

  function automatic void accept_match(int index, int fnum);
    void'(model.step(rx_q[index], fnum, 1'b0, 1'b1));
    check_gain_frames();
    if (rx_q[index].sof && index >= resync_from) resync_from = -1;
    note_resume(index);
    sb_ptr = index + 1;
  endfunction

  // A refresh under traffic replaces each subband's weights once, and
  // clears its taps in the same write when its pair changed. Until the
  // switch is seen, a vector may use the old set or the new one, never a mix.
  bit          switch_pending [64];
  logic [63:0] switch_weights [64][8];
  bit          switch_clear [64];
  int          switches_seen = 0;

  function automatic bit try_switch(int index, int fnum, tx_vector_t tv);
    int s;
    logic [63:0] old_weights [8];
    logic [31:0] old_taps [4][4];
    s = int'(rx_q[index].subband);
    if (!switch_pending[s]) return 1'b0;
    for (int i = 0; i < 8; i++) old_weights[i] = model.weights[8 * s + i];
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < 4; d++) old_taps[p][d] = model.taps[p][4 * s + d];
    end
    for (int i = 0; i < 8; i++) model.weights[8 * s + i] = switch_weights[s][i];
    if (switch_clear[s]) model.clear_taps(s);
    if (predicts(model, index, fnum, tv)) begin
      switch_pending[s] = 1'b0;
      switches_seen++;
      return 1'b1;
    end
    for (int i = 0; i < 8; i++) model.weights[8 * s + i] = old_weights[i];
    for (int p = 0; p < 4; p++) begin
      for (int d = 0; d < 4; d++) model.taps[p][4 * s + d] = old_taps[p][d];
    end
    return 1'b0;
  endfunction

  // after the pass every subband holds its new set
  function automatic void finish_switches();
    for (int s = 0; s < 64; s++) begin
      if (switch_pending[s]) begin
        for (int i = 0; i < 8; i++) model.weights[8 * s + i] = switch_weights[s][i];
        if (switch_clear[s]) model.clear_taps(s);
        switch_pending[s] = 1'b0;
      end
    end
  endfunction

  // While the transmitter stalls, vectors that meet a full tx crossing are
  // processed and dropped, so the model commits them unseen.
  bit       drop_allowed = 1'b0;
  int       drops_seen = 0;
  fbc_model trial;

  function automatic bit try_drops(tx_vector_t tv);
    trial.copy_from(model);
    for (int j = sb_ptr; j < rx_q.size() && j <= sb_ptr + 256; j++) begin
      int fnum;
      fnum = trial.next_frame(rx_q[j].sof);
      if (j > sb_ptr && predicts(trial, j, fnum, tv)) begin
        drops_seen += j - sb_ptr;
        model.copy_from(trial);
        accept_match(j, fnum);
        return 1'b1;
      end
      void'(trial.step(rx_q[j], fnum, 1'b0, 1'b1));
    end
    return 1'b0;
  endfunction

  function automatic void check_tx(tx_vector_t tv);
    bit done;
    int fnum;

    // frame order at the pins
    if (!tv.sof) begin
      if (!drop_allowed && (tx_last_subband < 0 || int'(tv.subband) != tx_last_subband + 1)) begin
        fail($sformatf("tx frame broken: subband %0d after %0d without sof", tv.subband, tx_last_subband));
      end
    end else begin
      if (tv.subband != 6'd0) fail($sformatf("tx sof on subband %0d: %s", tv.subband, vector_text(tv)));
      if (tx_last_subband >= 0 && tx_last_subband != 63 && !in_window($realtime) && !drop_allowed) begin
        fail($sformatf("tx frame cut after subband %0d outside any stop or reset window", tx_last_subband));
      end
    end
    tx_last_subband = int'(tv.subband);
    done = 1'b0;

    // next vector in order
    if (sb_ptr < rx_q.size()) begin
      int j;
      j = sb_ptr;
      if (!(fresh_pending && rx_time[j] > fresh_time) && !(resync_from >= 0 && j >= resync_from && !rx_q[j].sof)) begin
        fnum = model.next_frame(rx_q[j].sof);
        if (predicts(model, j, fnum, tv) || try_switch(j, fnum, tv)) begin
          accept_match(j, fnum);
          done = 1'b1;
        end else if (stateless) begin
          foreach (frame_alternatives[a]) begin
            fnum = rx_q[j].sof ? ((frame_alternatives[a] + 1) & 1023) : frame_alternatives[a];
            if (!done && predicts(model, j, fnum, tv)) begin
              accept_match(j, fnum);
              done = 1'b1;
            end
          end
        end
      end
    end

    if (!done && drop_allowed) done = try_drops(tv);

    // resumption after lost vectors, at a frame start
    if (!done) begin
      for (int j = sb_ptr; j < rx_q.size() && j < sb_ptr + 600 && !done; j++) begin
        bit use_fresh;
        int skipped_sofs;
        int base;
        fbc_model m;
        if (j > sb_ptr && !in_window(rx_time[j - 1])) break;
        if (!rx_q[j].sof) continue;
        use_fresh = fresh_pending && rx_time[j] > fresh_time;
        m = use_fresh ? fresh : model;
        skipped_sofs = 0;
        for (int i = sb_ptr; i < j; i++) begin
          if (rx_q[i].sof && (!use_fresh || rx_time[i] > fresh_time)) skipped_sofs++;
        end
        base = use_fresh ? 0 : model.frame;
        for (int extra = 0; extra <= skipped_sofs; extra++) begin
          fnum = (base + 1 + extra) & 1023;
          if (predicts(m, j, fnum, tv)) begin
            if (!done) begin
              if (use_fresh) begin
                model.copy_from(fresh);
                fresh_pending = 1'b0;
              end
              frame_alternatives.delete();
              accept_match(j, fnum);
              done = 1'b1;
            end
            frame_alternatives.push_back(fnum);
          end
        end
      end
    end

    if (!done) begin
      string expect_text;
      if (sb_ptr < rx_q.size()) begin
        logic [127:0] out;
        fbc_model m;
        m = (fresh_pending && rx_time[sb_ptr] > fresh_time) ? fresh : model;
        fnum = m.next_frame(rx_q[sb_ptr].sof);
        out = m.step(rx_q[sb_ptr], fnum, 1'b0, 1'b0);
        expect_text = $sformatf("next accepted rx vector #%0d: sof %0d subband %0d data %032h (frame %0d)",
                                sb_ptr, rx_q[sb_ptr].sof, rx_q[sb_ptr].subband, out, fnum);
      end else begin
        expect_text = "no accepted rx vector is outstanding";
      end
      fail($sformatf("tx vector matches no accepted rx vector: got %s; expected %s",
                     vector_text(tv), expect_text));

      // take the expected vector as consumed so one fault is reported once
      if (sb_ptr < rx_q.size() && rx_q[sb_ptr].sof == tv.sof && rx_q[sb_ptr].subband == tv.subband) begin
        if (fresh_pending && rx_time[sb_ptr] > fresh_time) begin
          model.copy_from(fresh);
          fresh_pending = 1'b0;
        end
        accept_match(sb_ptr, model.next_frame(tv.sof));
      end
    end
  endfunction

  always @(posedge tx_clk) begin
    tx_vector_t v;
    v.sof = txs_sof;
    v.subband = txs_subband;
    v.data = txs_data;
    if (!tx_rst_n && txs_valid) fail("txs_valid high while tx_rst_n is low");
    if (tx_prev_stall && tx_rst_n && !tx_disturbed) begin
      if (!txs_valid) fail("txs_valid dropped before the stalled vector was taken");
      else if (v != tx_prev) fail("tx vector changed while stalled");
    end
    if (txs_valid && txs_ready) begin
      if (sup_stop_ack && sup_stop_req) fail("tx vector sent while the core is stopped");
      tx_count++;
      tx_last_time = $realtime;
      tx_last_cycle = core_cycle;
      check_tx(v);
    end
    tx_prev_stall = txs_valid && !txs_ready;
    tx_prev = v;
    #1;
    case (tx_mode)
      TX_ALWAYS: txs_ready = 1'b1;
      TX_LOW:    txs_ready = 1'b0;
      default:   txs_ready = (rand_range(0, 99) >= 30);
    endcase
  end

  function automatic bit drained();
    return sb_ptr == rx_q.size();
  endfunction

  // all accepted vectors delivered, or lost inside a window
  task automatic wait_drained(string where);
    longint start;
    start = core_cycle;
    while (!drained() && core_cycle - start < 3000) @(posedge core_clk);
    if (!drained()) begin
      for (int i = sb_ptr; i < rx_q.size(); i++) begin
        if (!in_window(rx_time[i])) begin
          fail($sformatf("%s: rx vector #%0d (subband %0d) never left the transmit port", where, i, rx_q[i].subband));
          break;
        end
      end
    end
  endtask

  task automatic quiesce(string where);
    source_stop_at_frame_end();
    wait_drained(where);
  endtask

  // the next whole frame must start from an rx vector accepted after
  // rx_from and reach the pins after tx_from, within two frames
  task automatic expect_resume(string what, real rx_from, real tx_from);
    resume_what = what;
    resume_rx_from = rx_from;
    resume_tx_from = tx_from;
    resume_index = -1;
    resume_from_cycle = core_cycle;
    resume_wait = 1'b1;
  endtask

  function automatic int first_sof_after(real t);
    for (int i = 0; i < rx_q.size(); i++) begin
      if (rx_q[i].sof && rx_time[i] >= t) return i;
    end
    return -1;
  endfunction

  // a sof that rx accepted after it came back must be the first one through
  task automatic check_first_sof(real t, string what);
    if (resume_index >= 0 && resume_index != first_sof_after(t)) begin
      fail($sformatf("%s: rx accepted sof vector #%0d after the restart, but vector #%0d was the first through",
                     what, first_sof_after(t), resume_index));
    end
  endtask

  task automatic wait_resume();
    while (resume_wait && core_cycle - resume_from_cycle <= TWO_FRAMES_CYCLES + 200) @(posedge core_clk);
    if (resume_wait) begin
      fail($sformatf("%s: no whole frame at the transmit pins within two frames", resume_what));
      resume_wait = 1'b0;
    end
  endtask

  // a core reset restarts the model; vectors accepted after it use the fresh one
  function automatic void note_core_reset();
    gain_limit_now = 200;
    gain_limit_next = 200;
    fresh.init();
    fresh_pending = 1'b1;
    fresh_time = $realtime;
  endfunction

  // after a reset or hold of rx, no vector before the next sof may pass
  function automatic void note_rx_resync();
    resync_from = rx_q.size();
  endfunction

  task automatic run_frames(int frames);
    longint target;
    longint start;
    target = rx_accepts + 64 * frames;
    start = core_cycle;
    while (rx_accepts < target) begin
      @(posedge core_clk);
      if (core_cycle - start > longint'(frames) * 64 * 200) begin
        fail("receive stream stalled");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // rf gain

  // GAIN_LIMIT in force, and the value a write under way may have set
  int     gain_limit_now = 200;
  int     gain_limit_next = 200;

  // In runs where every popped vector reaches the scoreboard, each pulse is
  // queued and matched in order with the frames the model sees end. A
  // frame's pulse always comes before the vector that ends it leaves the
  // transmit port.
  bit     gain_exact = 1'b0;
  int     pulse_value [$];
  int     pulse_limit_now [$];
  int     pulse_limit_next [$];
  longint rf_gain_updates = 0;
  int     gain_frames = 0;
  int     gain_clamped = 0;
  int     gain_low = 255;
  int     gain_high = 0;
  bit     core_rst_seen = 1'b0;
  bit     gain_valid_prev = 1'b0;
  logic [7:0] gain_prev = 8'd0;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_rst_seen && rf_gain_valid) fail("rf_gain_valid high during core reset");
    if (core_rst_n && !core_rst_seen) begin
      if (rf_gain_valid && gain_valid_prev) fail("rf_gain_valid high for two cycles in a row");
      if (rf_gain != gain_prev && !rf_gain_valid) fail($sformatf("rf_gain changed from %0d to %0d without rf_gain_valid", gain_prev, rf_gain));
    end
    core_rst_seen = !core_rst_n;
    gain_valid_prev = rf_gain_valid;
    gain_prev = rf_gain;
    if (core_rst_n && rf_gain_valid) begin
      rf_gain_updates++;
      if (int'(rf_gain) > gain_limit_now && int'(rf_gain) > gain_limit_next) begin
        fail($sformatf("rf_gain %0d above GAIN_LIMIT %0d", rf_gain, gain_limit_now));
      end
      if (gain_exact) begin
        pulse_value.push_back(int'(rf_gain));
        pulse_limit_now.push_back(gain_limit_now);
        pulse_limit_next.push_back(gain_limit_next);
      end
    end
  end

  task automatic write_gain_limit(int value);
    gain_limit_next = value;
    reg_write(REG_GAIN_LIMIT, value);
    gain_limit_now = value;
  endtask

  // frames the model has seen end, against the pulses so far
  function automatic void check_gain_frames();
    while (model.frame_bits.size() > 0) begin
      int bits;
      int value;
      int expect_now;
      int expect_next;
      bits = model.frame_bits.pop_front();
      if (!gain_exact) continue;
      gain_frames++;
      if (pulse_value.size() == 0) begin
        fail($sformatf("frame %0d ended (bit lengths %0d) with no rf_gain_valid pulse before its last vector left the transmit port",
                       gain_frames, bits));
        continue;
      end
      value = pulse_value.pop_front();
      expect_now = gain_word(bits, pulse_limit_now.pop_front());
      expect_next = gain_word(bits, pulse_limit_next.pop_front());
      if (value != expect_now && value != expect_next) begin
        fail($sformatf("rf_gain %0d at the end of frame %0d, expected %0d (bit lengths %0d)", value, gain_frames, expect_now, bits));
      end
      if (255 - 4 * bits > value) gain_clamped++;
      if (value < gain_low) gain_low = value;
      if (value > gain_high) gain_high = value;
    end
  endfunction

  // after the last frame has left, no pulse may be left over
  task automatic check_gain_done(string where);
    wait_core_cycles(100);
    check_gain_frames();
    if (!gain_exact) return;
    if (model.frame_vectors != 0) fail($sformatf("%s: the stream stopped inside a frame", where));
    if (pulse_value.size() != 0) fail($sformatf("%s: %0d rf_gain_valid pulses with no frame ended", where, pulse_value.size()));
    if (gain_frames == 0) fail($sformatf("%s: no frame end checked against rf_gain", where));
    $display("[%0t] rf_gain checked at %0d frame ends, values %0d to %0d, %0d at GAIN_LIMIT", $realtime, gain_frames, gain_low, gain_high, gain_clamped);
  endtask

  // ---------------------------------------------------------------------
  // supervisor handshake monitor

  logic sup_ack_prev = 1'b0;
  logic sup_req_prev = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n) begin
      if (sup_stop_ack && !sup_ack_prev && !sup_req_prev) fail("sup_stop_ack rose without sup_stop_req");
      if (!sup_stop_ack && sup_ack_prev && sup_req_prev) fail("sup_stop_ack fell while sup_stop_req is high");
    end
    sup_ack_prev = sup_stop_ack;
    sup_req_prev = sup_stop_req;
  end

  // held ports during a core stop
  always @(posedge rx_clk) if (sup_stop_ack && sup_stop_req && rxs_ready) fail("rxs_ready high while the core is stopped");
  always @(posedge tx_clk) if (sup_stop_ack && sup_stop_req && txs_valid) fail("txs_valid high while the core is stopped");

  // ---------------------------------------------------------------------
  // packet port

  int   pkt_out_stall = 0;
  bit   pkt_out_hold = 1'b0;
  bit   pkt_in_gaps = 1'b0;
  bit   pkt_lock = 1'b0;
  int   pkt_in_taken = 0;
  int   pkt_out_taken = 0;
  real  pkt_last_response = 0.0;

  always @(posedge cfg_clk) begin
    #1;
    if (pkt_out_hold) pkt_out_ready = 1'b0;
    else if (pkt_out_stall == 0) pkt_out_ready = 1'b1;
    else pkt_out_ready = (rand_range(0, 99) >= pkt_out_stall);
  end

  // protocol monitor
  int         mon_request_left = 0;
  bit         mon_in_request = 1'b0;
  bit         mon_waiting = 1'b0;
  int         mon_response_left = 0;
  int         mon_response_index = 0;
  logic [7:0] mon_header = 8'd0;
  logic [7:0] mon_status = 8'd0;
  bit         mon_out_stall = 1'b0;
  logic [7:0] mon_out_data = 8'd0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (pkt_in_ready) fail("pkt_in_ready high while cfg_rst_n is low");
      if (pkt_out_valid) fail("pkt_out_valid high while cfg_rst_n is low");
      mon_in_request = 1'b0;
      mon_waiting = 1'b0;
      mon_out_stall = 1'b0;
    end else begin
      if (mon_out_stall) begin
        if (!pkt_out_valid) fail("pkt_out_valid dropped before the byte was taken");
        else if (pkt_out_data != mon_out_data) fail("pkt_out_data changed while stalled");
      end
      if (mon_waiting && pkt_in_ready) fail("pkt_in_ready high while a request is outstanding");
      if (pkt_out_valid && pkt_out_ready) begin
        if (!mon_waiting) begin
          fail($sformatf("unsolicited response byte %02h", pkt_out_data));
        end else begin
          if (mon_response_index == 0 && pkt_out_data != mon_header) begin
            fail($sformatf("response header %02h, expected %02h", pkt_out_data, mon_header));
          end
          if (mon_response_index == 1) begin
            mon_status = pkt_out_data;
            if (mon_header == 8'h3F && pkt_out_data != ST_BAD_COMMAND) fail("bad command answered with a wrong status");
            if (mon_header != 8'h3F && pkt_out_data == ST_BAD_COMMAND) fail("valid command answered as bad");
            if (pkt_out_data > ST_UNMAPPED) fail($sformatf("undefined status %02h", pkt_out_data));
          end
          if (mon_response_index >= 2 && mon_status != ST_DONE && pkt_out_data != 8'd0) begin
            fail("read data not zero with a failing status");
          end
          mon_response_index++;
          mon_response_left--;
          if (mon_response_left == 0) mon_waiting = 1'b0;
        end
      end
      if (pkt_in_valid && pkt_in_ready) begin
        if (!mon_in_request) begin
          mon_in_request = 1'b1;
          case (pkt_in_data)
            8'h57: begin
              mon_request_left = 6;
              mon_header = 8'h77;
              mon_response_left = 2;
            end
            8'h52: begin
              mon_request_left = 2;
              mon_header = 8'h72;
              mon_response_left = 6;
            end
            default: begin
              mon_request_left = 0;
              mon_header = 8'h3F;
              mon_response_left = 2;
            end
          endcase
        end else begin
          mon_request_left--;
        end
        if (mon_request_left == 0) begin
          mon_in_request = 1'b0;
          mon_waiting = 1'b1;
          mon_response_index = 0;
        end
      end
      mon_out_stall = pkt_out_valid && !pkt_out_ready;
      mon_out_data = pkt_out_data;
    end
  end

  task automatic pkt_lock_get();
    while (pkt_lock) @(posedge cfg_clk);
    pkt_lock = 1'b1;
  endtask

  task automatic pkt_lock_put();
    pkt_lock = 1'b0;
  endtask

  // one request byte; ok is 0 when the cfg domain was reset meanwhile
  task automatic pkt_send(input logic [7:0] value, output bit ok);
    cfg_align();
    if (pkt_in_gaps && rand_range(0, 3) == 0) begin
      pkt_in_valid = 1'b0;
      repeat (rand_range(1, 3)) @(posedge cfg_clk);
      #1;
    end
    pkt_in_valid = 1'b1;
    pkt_in_data = value;
    ok = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) break;
      if (pkt_in_ready) begin
        ok = 1'b1;
        pkt_in_taken++;
        break;
      end
    end
    #1;
  endtask

  task automatic pkt_receive(output logic [7:0] value, output bit ok, input longint limit_cycles);
    longint start;
    start = core_cycle;
    ok = 1'b0;
    value = 8'd0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) break;
      if (pkt_out_valid && pkt_out_ready) begin
        value = pkt_out_data;
        ok = 1'b1;
        pkt_out_taken++;
        break;
      end
      if (core_cycle - start > limit_cycles) begin
        fail("packet response timed out");
        break;
      end
    end
    #1;
    pkt_last_response = $realtime;
  endtask

  longint pkt_last_byte_cycle = 0;

  // One process owns the request bytes and the response. Tasks hand it
  // their request, which keeps the code that the simulator inlines into
  // each test small.
  logic [7:0] server_bytes [7];
  int         server_length = 0;
  int         server_response_length = 0;
  longint     server_limit = 0;
  logic [7:0] server_response [6];
  bit         server_go = 1'b0;
  bit         server_done = 1'b0;

  initial begin
    bit ok;
    forever begin
      wait (server_go);
      server_go = 1'b0;
      foreach (server_response[i]) server_response[i] = 8'd0;
      server_response[1] = ST_ABANDONED;
      ok = 1'b1;
      for (int i = 0; i < server_length && ok; i++) pkt_send(server_bytes[i], ok);
      pkt_in_valid = 1'b0;
      if (ok) begin
        pkt_last_byte_cycle = core_cycle;
        for (int i = 0; i < server_response_length && ok; i++) pkt_receive(server_response[i], ok, server_limit);
        if (!ok) server_response[1] = ST_ABANDONED;
      end
      server_done = 1'b1;
    end
  end

  task automatic pkt_request(input logic [7:0] bytes [7], input int length, input int response_length,
                             output logic [7:0] response [6], input longint limit_cycles);
    pkt_lock_get();
    server_bytes = bytes;
    server_length = length;
    server_response_length = response_length;
    server_limit = limit_cycles;
    server_done = 1'b0;
    server_go = 1'b1;
    wait (server_done);
    response = server_response;
    pkt_lock_put();
  endtask

  task automatic pkt_write(input logic [15:0] address, input logic [31:0] value,
                           output logic [7:0] status, input longint limit_cycles = 20000);
    logic [7:0] bytes [7];
    logic [7:0] response [6];
    bytes[0] = 8'h57;
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = value[31:24];
    bytes[4] = value[23:16];
    bytes[5] = value[15:8];
    bytes[6] = value[7:0];
    pkt_request(bytes, 7, 2, response, limit_cycles);
    status = response[1];
    if (status != ST_ABANDONED && response[0] != 8'h77) fail("write response header wrong");
  endtask

  task automatic pkt_read(input logic [15:0] address, output logic [31:0] value,
                          output logic [7:0] status, input longint limit_cycles = 20000);
    logic [7:0] bytes [7];
    logic [7:0] response [6];
    foreach (bytes[i]) bytes[i] = 8'd0;
    bytes[0] = 8'h52;
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    pkt_request(bytes, 3, 6, response, limit_cycles);
    status = response[1];
    value = {response[2], response[3], response[4], response[5]};
    if (status != ST_ABANDONED && response[0] != 8'h72) fail("read response header wrong");
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] status;
    pkt_write(address, value, status);
    if (status != ST_DONE) fail($sformatf("write of %04h returned status %02h", address, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    pkt_read(address, value, status);
    if (status != ST_DONE) fail($sformatf("read of %04h returned status %02h", address, status));
  endtask

  function automatic logic [15:0] mem_address(int sel, int word, int half);
    return 16'((sel << 12) | (word << 1) | half);
  endfunction

  task automatic mem_write64(int sel, int word, logic [63:0] value);
    reg_write(mem_address(sel, word, 0), value[31:0]);
    reg_write(mem_address(sel, word, 1), value[63:32]);
  endtask

  task automatic mem_read64(int sel, int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(mem_address(sel, word, 0), low);
    reg_read(mem_address(sel, word, 1), high);
    value = {high, low};
  endtask

  task automatic mem_write_taps(int path, int word, logic [31:0] value);
    reg_write(mem_address(SEL_TAPS0 + path, word, 0), value);
  endtask

  task automatic mem_read_taps(int path, int word, output logic [31:0] value);
    reg_read(mem_address(SEL_TAPS0 + path, word, 0), value);
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  // polls STATUS until the core answers and init_done is set
  task automatic wait_init(string where);
    logic [31:0] value;
    logic [7:0] status;
    longint start;
    start = core_cycle;
    forever begin
      pkt_read(REG_STATUS, value, status);
      if (status == ST_DONE && value[0]) break;
      if (status == ST_DONE && !value[0]) fail("STATUS answered with init_done low");
      if (status != ST_DONE && status != ST_UNAVAILABLE) fail($sformatf("%s: STATUS read returned %02h", where, status));
      if (core_cycle - start > 20000) begin
        fail($sformatf("%s: core never became available", where));
        return;
      end
    end
    $display("[%0t] %s: core available after %0d core cycles", $realtime, where, core_cycle - start);
  endtask

  // ---------------------------------------------------------------------
  // settings

  bit refresh_on = 1'b1;

  function automatic logic [31:0] control_word(settings_t s, bit refresh, bit once);
    return {28'd0, s.tracker, s.lms, once, refresh};
  endfunction

  task automatic write_control(bit once = 1'b0);
    reg_write(REG_CONTROL, control_word(src_settings, refresh_on, once));
  endtask

  task automatic write_settings();
    reg_write(REG_PROBE_LEVEL, {24'd0, src_settings.level});
    reg_write(REG_PROBE_DELAY, {28'd0, src_settings.delay});
    reg_write(REG_TRACK_SHIFT, {28'd0, src_settings.track_shift});
    reg_write(REG_LMS_SHIFT, {28'd0, src_settings.lms_shift});
    reg_write(REG_RELAY_GAIN, {24'd0, src_settings.gain});
    write_control();
  endtask

  function automatic settings_t random_settings(bit lms, bit tracker);
    settings_t s;
    s.lms = lms;
    s.tracker = tracker;
    s.gain = 8'(rand_range(16, 255));
    s.level = 8'(rand32());
    s.lms_shift = 4'(rand_range(2, 12));
    s.track_shift = 4'(rand_range(1, 10));
    s.delay = 4'(rand32());
    return s;
  endfunction

  task automatic wait_refresh_idle(string where);
    logic [31:0] value;
    longint start;
    start = core_cycle;
    forever begin
      read_status(value);
      if (!value[1]) break;
      if (core_cycle - start > 3 * REFRESH_CYCLES_MAX) begin
        fail($sformatf("%s: refresh_busy never fell", where));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // resets

  task automatic bring_up();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_ns(200.0 + rand_range(0, 200));
    fork
      begin
        wait_ns(rand_range(0, 300) + rand_range(0, 999) / 100.0);
        core_rst_n = 1'b1;
      end
      begin
        wait_ns(rand_range(0, 300) + rand_range(0, 999) / 100.0);
        rx_rst_n = 1'b1;
      end
      begin
        wait_ns(rand_range(0, 300) + rand_range(0, 999) / 100.0);
        tx_rst_n = 1'b1;
      end
      begin
        wait_ns(rand_range(0, 300) + rand_range(0, 999) / 100.0);
        cfg_rst_n = 1'b1;
      end
    join
    wait_init("bring-up");
  endtask

  // Core reset inside traffic. The source sends zero vectors around it,
  // because the reset values of CONTROL let the tracker and the refresh
  // run until the bench writes CONTROL again, and zero vectors keep the
  // leakage at zero so the weights stay at identity meanwhile.
  task automatic core_reset_pulse(real width, bit with_traffic);
    if (with_traffic) begin
      src_zero_next = 1'b1;
      while (!(src_zero && pres_subband > 6'd20)) @(posedge core_clk);
      wait_ns(rand_range(0, 2000) / 10.0);
    end
    core_rst_n = 1'b0;
    note_core_reset();
    wait_ns(width);
    core_rst_n = 1'b1;
  endtask

  task automatic restore_after_core_reset(string where);
    settings_t wanted;
    wanted = src_settings;
    wait_init(where);
    write_settings();
    src_zero_next = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // clock stops

  task automatic stop_clock(bit rx_side);
    if (rx_side) begin
      rx_run = 1'b0;
      wait (rx_stopped);
    end else begin
      tx_run = 1'b0;
      wait (tx_stopped);
    end
  endtask

  task automatic start_clock(bit rx_side);
    if (rx_side) begin
      rx_restart_delay = rand_range(0, 16000) / 1000.0;
      rx_run = 1'b1;
      wait (!rx_stopped);
    end else begin
      tx_restart_delay = rand_range(0, 16000) / 1000.0;
      tx_run = 1'b1;
      wait (!tx_stopped);
    end
  endtask

  // The domain must be held in reset within DETECT_CYCLES_MAX core cycles
  // of its last clock edge, which shows at its port as not ready (rx) or
  // not valid (tx), and in STATUS as rx_down or tx_down.
  task automatic check_detection(bit rx_side, bit read_status_too);
    longint last_edge;
    logic [31:0] value;
    last_edge = rx_side ? rx_last_rise_cycle : tx_last_rise_cycle;
    while (core_cycle < last_edge + DETECT_CYCLES_MAX) @(posedge core_clk);
    #1;
    if (rx_side && rxs_ready) fail("rx_clk stopped: rxs_ready still high 64 core cycles after its last edge");
    if (!rx_side && txs_valid) fail("tx_clk stopped: txs_valid still high 64 core cycles after its last edge");
    if (read_status_too) begin
      read_status(value);
      if ((rx_side ? rx_stopped : tx_stopped)) begin
        if (rx_side && !value[3]) fail("rx_clk stopped: STATUS.rx_down low in a read issued 64 core cycles after its last edge");
        if (!rx_side && !value[4]) fail("tx_clk stopped: STATUS.tx_down low in a read issued 64 core cycles after its last edge");
      end
      if (rx_side && rxs_ready) fail("rx_clk stopped: rxs_ready high while the domain must be held");
      if (!rx_side && txs_valid) fail("tx_clk stopped: txs_valid high while the domain must be held");
    end
  endtask

  // one stop and restart of rx_clk or tx_clk, long enough to be detected
  task automatic clock_stop_event(bit rx_side, real length_ns, string what);
    int window;
    real restart_time;
    window = open_window();
    if (!rx_side) tx_disturbed = 1'b1;
    stop_clock(rx_side);
    if (rx_side) note_rx_resync();
    else tx_last_subband = -1;
    check_detection(rx_side, 1'b1);
    wait_ns(length_ns);
    start_clock(rx_side);
    restart_time = rx_side ? rx_first_rise_time : tx_first_rise_time;
    if (rx_side) expect_resume(what, restart_time, 0.0);
    else expect_resume(what, 0.0, restart_time);
    wait_resume();
    if (rx_side) check_first_sof(restart_time, what);
    if (!rx_side) tx_disturbed = 1'b0;
    close_window(window);
  endtask

  // ---------------------------------------------------------------------
  // supervisor stop

  real sup_req_rise_time = 0.0;
  real sup_req_fall_time = 0.0;
  int  sup_last_before_stop = -1;

  task automatic sup_request();
    longint start;
    @(posedge cfg_clk);
    #1;
    sup_stop_req = 1'b1;
    sup_req_rise_time = $realtime;
    start = core_cycle;
    while (!sup_stop_ack && core_cycle - start < STOP_ACK_CYCLES + 200) @(posedge cfg_clk);
    if (!sup_stop_ack) begin
      fail("sup_stop_ack not raised within two frames of sup_stop_req");
      return;
    end
    $display("[%0t] stop acknowledged after %0d core cycles", $realtime, core_cycle - start);
  endtask

  task automatic sup_release();
    longint start;
    @(posedge cfg_clk);
    #1;
    sup_stop_req = 1'b0;
    sup_req_fall_time = $realtime;
    start = core_cycle;
    while (sup_stop_ack && core_cycle - start < RELEASE_CYCLES) @(posedge cfg_clk);
    if (sup_stop_ack) fail("sup_stop_ack not dropped after sup_stop_req fell");
  endtask

  // state at the acknowledge: whole frames, everything delivered
  task automatic check_stopped(bit frame_end_expected, string what);
    if (frame_end_expected && rx_q.size() > 0 && rx_q[rx_q.size() - 1].subband != 6'd63) begin
      fail($sformatf("%s: rx stopped after subband %0d, not at a frame end", what, rx_q[rx_q.size() - 1].subband));
    end
    for (int i = sb_ptr; i < rx_q.size(); i++) begin
      if (!in_window(rx_time[i])) begin
        fail($sformatf("%s: acknowledged with rx vector #%0d (subband %0d) not yet transmitted", what, i, rx_q[i].subband));
        break;
      end
    end
    if (txs_valid) fail($sformatf("%s: txs_valid high at the acknowledge", what));
  endtask

  // ---------------------------------------------------------------------
  // test data files

  localparam logic [63:0] FILE_EMPTY = 64'hF00D_F00D_F00D_F00D;

  logic [63:0] file_g [512];
  logic [63:0] file_g2 [512];
  logic [63:0] file_pass1 [1536];
  logic [63:0] file_pass2 [1536];
  logic [63:0] file_pass2_all [18432];
  logic [63:0] file_clear2_all [768];
  logic [63:0] file_clear1 [64];
  logic [63:0] file_clear2 [64];
  logic [63:0] file_rounding [66];

  function automatic bit file_loaded(string name, logic [63:0] last);
    if (last == FILE_EMPTY) begin
      fail($sformatf("%s missing or short", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_files(output bit ok);
    foreach (file_g[i]) file_g[i] = FILE_EMPTY;
    foreach (file_g2[i]) file_g2[i] = FILE_EMPTY;
    foreach (file_pass1[i]) file_pass1[i] = FILE_EMPTY;
    foreach (file_pass2[i]) file_pass2[i] = FILE_EMPTY;
    foreach (file_clear1[i]) file_clear1[i] = FILE_EMPTY;
    foreach (file_clear2[i]) file_clear2[i] = FILE_EMPTY;
    foreach (file_pass2_all[i]) file_pass2_all[i] = FILE_EMPTY;
    foreach (file_clear2_all[i]) file_clear2_all[i] = FILE_EMPTY;
    foreach (file_rounding[i]) file_rounding[i] = FILE_EMPTY;
    $readmemh("tests/cases/jacobi_g.hex", file_g);
    $readmemh("tests/cases/jacobi_g2.hex", file_g2);
    $readmemh("tests/cases/jacobi_pass1.hex", file_pass1);
    $readmemh("tests/cases/jacobi_pass2.hex", file_pass2_all);
    $readmemh("tests/cases/jacobi_clear1.hex", file_clear1);
    $readmemh("tests/cases/jacobi_clear2.hex", file_clear2_all);
    $readmemh("tests/cases/refresh_rounding.hex", file_rounding);
    ok = file_loaded("tests/cases/jacobi_g.hex", file_g[511]);
    ok = file_loaded("tests/cases/jacobi_g2.hex", file_g2[511]) && ok;
    ok = file_loaded("tests/cases/jacobi_pass1.hex", file_pass1[1535]) && ok;
    ok = file_loaded("tests/cases/jacobi_pass2.hex", file_pass2_all[18431]) && ok;
    ok = file_loaded("tests/cases/jacobi_clear1.hex", file_clear1[63]) && ok;
    ok = file_loaded("tests/cases/jacobi_clear2.hex", file_clear2_all[767]) && ok;
    ok = file_loaded("tests/cases/refresh_rounding.hex", file_rounding[65]) && ok;
  endtask

  // column of V that weight column k equals, or -1
  function automatic int weight_column(logic [63:0] eig [8], logic [63:0] weight [4], int k);
    for (int c = 0; c < 4; c++) begin
      bit same;
      same = 1'b1;
      for (int r = 0; r < 4; r++) begin
        logic [31:0] v;
        logic [31:0] w;
        v = eig[2 * r + (c >> 1)][32 * (c & 1) +: 32];
        w = weight[r][32 * k +: 32];
        if (v != w) same = 1'b0;
      end
      if (same) return c;
    end
    return -1;
  endfunction

  // pair of one side as c0 * 4 + c1, from the 24 words of one subband
  function automatic int pair_code(logic [63:0] record [24], bit tx_side);
    logic [63:0] eig [8];
    logic [63:0] weight [4];
    int c0;
    int c1;
    for (int i = 0; i < 8; i++) eig[i] = record[(tx_side ? 8 : 0) + i];
    for (int a = 0; a < 4; a++) weight[a] = record[16 + (tx_side ? 4 : 0) + a];
    c0 = weight_column(eig, weight, 0);
    c1 = weight_column(eig, weight, 1);
    return c0 * 4 + c1;
  endfunction

  // ---------------------------------------------------------------------
  // tests

  // sustained traffic, throughput and one refresh pass
  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] passes_before;
    logic [31:0] pass_cycles;
    logic [63:0] word;
    longint start;
    longint bench_count;
    real vector_cycles;
    int first;
    int count;
    int picked [$];

    bring_up();
    gain_exact = 1'b1;
    write_gain_limit(255);
    src_settings = random_settings(1'b1, 1'b0);
    refresh_on = 1'b1;
    write_settings();

    // sustained stream, refresh passes back to back
    source_start();
    run_frames(6);
    first = 64;
    count = 160;
    vector_cycles = real'(rx_cycle[first + count] - rx_cycle[first]) / real'(count);
    $display("FIGURE vector_cycles %0d", $rtoi(vector_cycles + 0.5));
    $display("vector interval %0.2f core cycles", vector_cycles);
    if (vector_cycles > real'(VECTOR_CYCLES_MAX)) begin
      fail($sformatf("%0.2f core cycles per vector, more than %0d", vector_cycles, VECTOR_CYCLES_MAX));
    end
    read_status(value);
    if (value[5:0] != 6'b000011 && value[5:0] != 6'b000001) begin
      fail($sformatf("STATUS %02h during plain traffic", value[5:0]));
    end

    // a ceiling below the frames' gain words from here on
    write_gain_limit(rand_range(120, 170));

    // one pass under traffic, counted by the bench and by PASS_CYCLES
    refresh_on = 1'b0;
    write_control();
    wait_refresh_idle("workload");
    reg_read(REG_PASSES, passes_before);
    write_control(1'b1);
    start = pkt_last_byte_cycle;
    forever begin
      read_status(value);
      if (!value[1]) break;
      if (core_cycle - start > 3 * REFRESH_CYCLES_MAX) begin
        fail("refresh_busy never fell");
        break;
      end
    end
    bench_count = core_cycle - start;
    reg_read(REG_PASSES, value);
    if (value[15:0] != passes_before[15:0] + 16'd1) fail($sformatf("PASSES went from %0d to %0d", passes_before[15:0], value[15:0]));
    reg_read(REG_PASS_CYCLES, pass_cycles);
    $display("FIGURE refresh_cycles %0d", pass_cycles[15:0]);
    $display("bench count from refresh_once to refresh_busy low: %0d core cycles", bench_count);
    if (longint'(pass_cycles[15:0]) > bench_count || bench_count - longint'(pass_cycles[15:0]) > REFRESH_COUNT_MARGIN) begin
      fail($sformatf("PASS_CYCLES %0d does not agree with the bench count %0d", pass_cycles[15:0], bench_count));
    end
    if (int'(pass_cycles[15:0]) > REFRESH_CYCLES_MAX) fail($sformatf("refresh pass of %0d core cycles, more than %0d", pass_cycles[15:0], REFRESH_CYCLES_MAX));
    run_frames(1);
    quiesce("workload refresh phase");

    // tracker on, random weights and taps in a few subbands
    src_settings = random_settings(1'b1, 1'b1);
    write_settings();
    for (int n = 0; n < 6; n++) picked.push_back(rand_range(0, 63));
    foreach (picked[n]) begin
      int s;
      s = picked[n];
      for (int i = 0; i < 8; i++) begin
        for (int p = 0; p < 4; p++) word[16 * p +: 16] = (rand_range(0, 1) == 0) ? 16'(rand_range(-16384, 16384)) : 16'(rand32());
        mem_write64(SEL_WEIGHTS, 8 * s + i, word);
        model.weights[8 * s + i] = word;
      end
      for (int p = 0; p < 4; p++) begin
        for (int d = 0; d < 4; d++) begin
          value = {16'(rand_range(-4096, 4096)), 16'(rand_range(-4096, 4096))};
          mem_write_taps(p, 4 * s + d, value);
          model.taps[p][4 * s + d] = value;
        end
      end
    end
    source_start();
    run_frames(4);
    quiesce("workload tracker phase");

    // tracker, LMS and history state read back
    for (int n = 0; n < 4; n++) begin
      int s;
      s = (n < 2) ? picked[n] : rand_range(0, 63);
      for (int a = 0; a < 4; a++) begin
        mem_read64(SEL_LEAK0, 4 * s + a, word);
        if (word != model.leak0[4 * s + a]) fail($sformatf("leak0 word %0d: %016h, model %016h", 4 * s + a, word, model.leak0[4 * s + a]));
        mem_read64(SEL_LEAK1, 4 * s + a, word);
        if (word != model.leak1[4 * s + a]) fail($sformatf("leak1 word %0d: %016h, model %016h", 4 * s + a, word, model.leak1[4 * s + a]));
      end
      for (int p = 0; p < 4; p++) begin
        for (int d = 0; d < 4; d++) begin
          mem_read_taps(p, 4 * s + d, value);
          if (value != model.taps[p][4 * s + d]) fail($sformatf("taps%0d word %0d: %08h, model %08h", p, 4 * s + d, value, model.taps[p][4 * s + d]));
        end
      end
      check_history(s);
    end
    reg_read(REG_TX_DROPS, value);
    if (value[15:0] != 16'd0) fail($sformatf("TX_DROPS %0d with the transmitter always ready", value[15:0]));
    if (rf_gain_updates == 0) fail("rf_gain_valid never rose");

    // stalled transmitter: vectors are dropped and counted, rx never waits
    source_start();
    run_frames(1);
    drop_allowed = 1'b1;
    tx_mode = TX_LOW;
    first = rx_q.size();
    start = core_cycle;
    wait_core_cycles(rand_range(2000, 4000));
    vector_cycles = real'(core_cycle - start) / real'(rx_q.size() - first);
    tx_mode = TX_ALWAYS;
    $display("[%0t] %0.2f core cycles per vector with the transmitter stalled", $realtime, vector_cycles);
    if (vector_cycles > real'(VECTOR_CYCLES_MAX)) fail($sformatf("receive stream slowed to %0.2f core cycles per vector by a stalled transmitter", vector_cycles));
    run_frames(2);
    quiesce("workload stalled transmitter");
    drop_allowed = 1'b0;
    reg_read(REG_TX_DROPS, value);
    $display("[%0t] TX_DROPS %0d, bench saw %0d vectors dropped", $realtime, value[15:0], drops_seen);
    if (drops_seen == 0) fail("a stalled transmitter dropped no vector");
    if (int'(value[15:0]) != drops_seen) fail($sformatf("TX_DROPS %0d, but %0d vectors were dropped", value[15:0], drops_seen));

    // supervisor stops with the last vector stalled through the drain wait
    source_start();
    run_frames(1);
    for (int n = 0; n < 3; n++) begin
      wait_ns(rand_range(0, 12000) + 0.41);
      stalled_stop(1, $sformatf("workload stop %0d, last vector stalled", n));
      run_frames(1);
    end
    quiesce("workload stops");
    check_gain_done("workload");
  endtask

  // history of one subband against the model; the slot of the newest
  // entry may follow either pointer convention
  task automatic check_history(int s);
    logic [63:0] words [4];
    bit match_after;
    bit match_before;
    int n;
    for (int slot = 0; slot < 4; slot++) mem_read64(SEL_HISTORY, 4 * s + slot, words[slot]);
    n = model.pushes[s];
    match_after = 1'b1;
    match_before = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      if (words[slot] != model.history_word(s, slot, (n - 1) & 3)) match_after = 1'b0;
      if (words[slot] != model.history_word(s, slot, n & 3)) match_before = 1'b0;
    end
    if (!match_after && !match_before) begin
      fail($sformatf("history of subband %0d: %016h %016h %016h %016h, model newest %016h",
                     s, words[0], words[1], words[2], words[3], model.history_word(s, 0, 0)));
    end
  endtask

  // core reset in mid-traffic, twice
  task automatic test_reset_core();
    logic [31:0] value;
    logic [7:0] status;
    int window;
    real width;
    real release_time;

    bring_up();
    src_settings = reset_settings();
    src_settings.tracker = 1'b0;
    refresh_on = 1'b1;
    write_control();
    source_start();
    run_frames(2);

    for (int pulse = 0; pulse < 3; pulse++) begin
      window = open_window();
      if (pulse == 0) width = rand_range(600, 1500) + 0.37;
      else if (pulse == 1) width = rand_range(60, 200) + 0.61;
      else width = rand_range(10, 40) + 0.23;
      fork
        core_reset_pulse(width, 1'b1);
        begin
          wait (!core_rst_n);
          wait_ns(30.0);
          pkt_read(REG_ID, value, status);
          if (status != ST_UNAVAILABLE) fail($sformatf("read during core reset returned status %02h", status));
          if (value != 32'd0) fail("read during core reset returned data");
        end
      join
      release_time = $realtime;

      // first cfg cycle after the release
      pkt_read(REG_STATUS, value, status);
      if (status != ST_UNAVAILABLE && !(status == ST_DONE && value[0])) begin
        fail($sformatf("first read after core reset returned status %02h data %08h", status, value));
      end
      restore_after_core_reset("core reset");
      expect_resume("core reset", release_time, 0.0);
      wait_resume();
      close_window(window);
      reg_read(REG_CONTROL, value);
      if (value[3:0] != control_word(src_settings, refresh_on, 1'b0)) fail($sformatf("CONTROL %01h after restore", value[3:0]));
      run_frames(2);
    end

    quiesce("reset_core");
    for (int n = 0; n < 2; n++) check_history(rand_range(0, 63));
    reg_read(REG_TX_DROPS, value);
    if (value[15:0] != 16'd0) fail($sformatf("TX_DROPS %0d", value[15:0]));
  endtask

  // rx reset mid-frame, with a channelizer restart, and an order error
  task automatic test_reset_rx();
    int window;
    int target;
    real release_time;
    logic [31:0] value;

    bring_up();
    gain_exact = 1'b1;
    src_settings = random_settings(1'b1, 1'b0);
    refresh_on = 1'b1;
    write_settings();
    tx_mode = TX_RANDOM;
    source_start();
    run_frames(2);

    // short pulses at random points
    for (int n = 0; n < 2; n++) begin
      wait_ns(rand_range(0, 13000) + rand_range(0, 999) / 1000.0);
      window = open_window();
      rx_rst_n = 1'b0;
      note_rx_resync();
      wait_ns(rand_range(1, 6) * rx_period + rand_range(0, 999) / 100.0);
      rx_rst_n = 1'b1;
      release_time = $realtime;
      expect_resume("short rx reset", release_time, 0.0);
      wait_resume();
      check_first_sof(release_time, "short rx reset");
      close_window(window);
      run_frames(1);
    end

    // source keeps its place in the frame
    target = rand_range(10, 50);
    while (int'(pres_subband) != target) @(posedge rx_clk);
    wait_ns(rand_range(0, 16000) / 1000.0);
    window = open_window();
    rx_rst_n = 1'b0;
    note_rx_resync();
    wait_ns(rand_range(3, 20) * rx_period + rand_range(0, 999) / 100.0);
    rx_rst_n = 1'b1;
    release_time = $realtime;
    expect_resume("rx reset", release_time, 0.0);
    wait_resume();
    check_first_sof(release_time, "rx reset");
    close_window(window);
    run_frames(1);

    // channelizer restarts its frame with the port, offering a sof in
    // the first rx cycle after the release
    target = rand_range(10, 50);
    while (int'(pres_subband) != target) @(posedge rx_clk);
    wait_ns(rand_range(0, 16000) / 1000.0);
    window = open_window();
    rx_rst_n = 1'b0;
    note_rx_resync();
    wait_ns(rand_range(3, 20) * rx_period + rand_range(0, 999) / 100.0);
    source_restart_frame();
    target = rx_q.size();
    rx_rst_n = 1'b1;
    release_time = $realtime;
    expect_resume("rx reset with channelizer restart", release_time, 0.0);
    wait_resume();
    if (resume_index != target) fail($sformatf("sof offered at the rx release was not the first vector through (vector #%0d was)", resume_index));
    close_window(window);
    run_frames(1);

    // subband order error
    while (int'(pres_subband) != 5) @(posedge rx_clk);
    window = open_window();
    src_skip_subband = rand_range(10, 60);
    while (src_skip_subband >= 0) @(posedge rx_clk);
    expect_resume("subband order error", order_error_time, 0.0);
    wait_resume();
    check_first_sof(order_error_time, "subband order error");
    close_window(window);
    run_frames(1);

    quiesce("reset_rx");
    reg_read(REG_TX_DROPS, value);
    if (value[15:0] != 16'd0) fail($sformatf("TX_DROPS %0d", value[15:0]));
    check_gain_done("reset_rx");
  endtask

  // tx reset mid-frame, and while the sink stalls
  task automatic test_reset_tx();
    int window;
    logic [31:0] value;

    bring_up();
    src_settings = random_settings(1'b0, 1'b0);
    stateless = 1'b1;
    refresh_on = 1'b1;
    write_settings();
    source_start();
    run_frames(2);

    // short reset, sink ready in the first cycle after it
    while (int'(txs_subband) < 20) @(posedge tx_clk);
    wait_ns(rand_range(0, 16000) / 1000.0);
    window = open_window();
    tx_disturbed = 1'b1;
    tx_rst_n = 1'b0;
    tx_last_subband = -1;
    wait_ns(rand_range(3, 30) * tx_period + rand_range(0, 999) / 100.0);
    tx_rst_n = 1'b1;
    expect_resume("tx reset", 0.0, $realtime);
    wait_resume();
    tx_disturbed = 1'b0;
    close_window(window);
    run_frames(1);

    // short pulses at random points, with random stalls at the sink
    tx_mode = TX_RANDOM;
    for (int n = 0; n < 2; n++) begin
      wait_ns(rand_range(0, 13000) + rand_range(0, 999) / 1000.0);
      window = open_window();
      tx_disturbed = 1'b1;
      tx_rst_n = 1'b0;
      tx_last_subband = -1;
      wait_ns(rand_range(1, 6) * tx_period + rand_range(0, 999) / 100.0);
      tx_rst_n = 1'b1;
      expect_resume("short tx reset", 0.0, $realtime);
      wait_resume();
      tx_disturbed = 1'b0;
      close_window(window);
      run_frames(1);
    end
    tx_mode = TX_ALWAYS;

    // long reset while a vector is stalled at the pins
    tx_mode = TX_LOW;
    wait (txs_valid);
    repeat (rand_range(1, 4)) @(posedge tx_clk);
    wait_ns(rand_range(2000, 14000) / 1000.0);
    window = open_window();
    tx_disturbed = 1'b1;
    tx_rst_n = 1'b0;
    tx_last_subband = -1;
    wait_ns(200.0);
    tx_mode = TX_ALWAYS;
    read_status(value);
    if (!value[4]) fail("STATUS.tx_down low during a tx reset");
    wait_ns(rand_range(1000, 2000));
    tx_rst_n = 1'b1;
    expect_resume("tx reset with a stalled vector", 0.0, $realtime);
    wait_resume();
    tx_disturbed = 1'b0;
    close_window(window);
    read_status(value);
    if (value[4]) fail("STATUS.tx_down still high after the tx stream resumed");
    run_frames(1);
    quiesce("reset_tx");
  endtask

  // cfg resets that cut packet requests at several points
  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] old_limit;
    logic [31:0] new_limit;
    logic [7:0] status;

    bring_up();
    src_settings = random_settings(1'b1, 1'b1);
    refresh_on = 1'b0;
    write_settings();
    wait_refresh_idle("reset_cfg");
    tx_mode = TX_RANDOM;
    gain_exact = 1'b1;
    old_limit = 200;
    source_start();
    run_frames(1);

    for (int cut = 0; cut < 9; cut++) begin
      int in_base;
      int out_base;
      new_limit = rand_range(64, 255);
      gain_limit_next = int'(new_limit);
      in_base = pkt_in_taken;
      out_base = pkt_out_taken;
      fork
        pkt_write(REG_GAIN_LIMIT, new_limit, status);
        begin
          if (cut < 7) while (pkt_in_taken < in_base + cut) @(posedge cfg_clk);
          else if (cut == 7) while (pkt_in_taken < in_base + 7) @(posedge cfg_clk);
          else while (pkt_out_taken < out_base + 1) @(posedge cfg_clk);
          if (cut == 7) wait_ns(rand_range(0, 120));
          wait_ns(rand_range(100, 3900) / 100.0);
          cfg_rst_n = 1'b0;
          wait_ns(rand_range(1, 6) * cfg_period + rand_range(0, 999) / 100.0);
          cfg_rst_n = 1'b1;
        end
      join
      if (cut < 7 && status != ST_ABANDONED) fail("write completed through a cfg reset");

      // first cfg cycle after the release
      pkt_read(REG_ID, value, status);
      if (status != ST_DONE || value != ID_VALUE) begin
        longint start;
        fail($sformatf("cut %0d: first read after cfg reset: status %02h data %08h", cut, status, value));
        start = core_cycle;
        while (status != ST_DONE && core_cycle - start < 20000) pkt_read(REG_ID, value, status);
        $display("[%0t] cut %0d: packet port answered again %0d core cycles later", $realtime, cut, core_cycle - start);
        if (status != ST_DONE) begin
          fail($sformatf("packet port still answers status %02h %0d core cycles after a cfg reset alone", status, core_cycle - start));
          break;
        end
      end
      reg_read(REG_GAIN_LIMIT, value);
      if (value[7:0] != old_limit[7:0] && value[7:0] != new_limit[7:0]) begin
        fail($sformatf("GAIN_LIMIT %0d after an abandoned write, neither %0d nor %0d", value[7:0], old_limit[7:0], new_limit[7:0]));
      end
      if (value[7:0] == old_limit[7:0] || value[7:0] == new_limit[7:0]) begin
        old_limit = value;
        gain_limit_now = int'(value[7:0]);
        gain_limit_next = gain_limit_now;
      end
      run_frames(1);
    end

    quiesce("reset_cfg");
    for (int n = 0; n < 3; n++) begin
      int s;
      logic [63:0] word;
      s = rand_range(0, 63);
      for (int a = 0; a < 4; a++) begin
        mem_read64(SEL_LEAK0, 4 * s + a, word);
        if (word != model.leak0[4 * s + a]) fail($sformatf("leak0 word %0d: %016h, model %016h", 4 * s + a, word, model.leak0[4 * s + a]));
        mem_read64(SEL_LEAK1, 4 * s + a, word);
        if (word != model.leak1[4 * s + a]) fail($sformatf("leak1 word %0d: %016h, model %016h", 4 * s + a, word, model.leak1[4 * s + a]));
      end
    end
    reg_read(REG_TX_DROPS, value);
    if (value[15:0] != 16'd0) fail($sformatf("TX_DROPS %0d", value[15:0]));
    check_gain_done("reset_cfg");
  endtask

  // both clocks stopped together, restarted in either order
  task automatic both_clocks_stop();
    int window;
    real rx_restart;
    real tx_restart;
    window = open_window();
    tx_disturbed = 1'b1;
    stop_clock(1'b1);
    note_rx_resync();
    wait_ns(rand_range(0, 1500) + 0.29);
    stop_clock(1'b0);
    tx_last_subband = -1;
    check_detection(1'b1, 1'b0);
    check_detection(1'b0, 1'b1);
    wait_ns(rand_range(1000, 3000));
    if (rand_range(0, 1) == 0) begin
      start_clock(1'b1);
      wait_ns(rand_range(0, 1500));
      start_clock(1'b0);
    end else begin
      start_clock(1'b0);
      wait_ns(rand_range(0, 1500));
      start_clock(1'b1);
    end
    rx_restart = rx_first_rise_time;
    tx_restart = tx_first_rise_time;
    expect_resume("rx_clk and tx_clk stop", rx_restart, tx_restart);
    wait_resume();
    tx_disturbed = 1'b0;
    close_window(window);
  endtask

  task automatic test_clock_stop();
    bring_up();
    src_settings = random_settings(1'b0, 1'b0);
    stateless = 1'b1;
    refresh_on = 1'b1;
    write_settings();
    source_start();
    run_frames(2);

    // gaps far below the detection time lose nothing
    for (int n = 0; n < 4; n++) begin
      bit rx_side;
      rx_side = (n % 2) == 0;
      wait_ns(rand_range(500, 3000) + 0.13);
      stop_clock(rx_side);
      wait_ns(rand_range(0, 20));
      if (rx_side) begin
        rx_restart_delay = rand_range(0, 20000) / 1000.0;
        rx_run = 1'b1;
        wait (!rx_stopped);
      end else begin
        tx_restart_delay = rand_range(0, 20000) / 1000.0;
        tx_run = 1'b1;
        wait (!tx_stopped);
      end
    end
    run_frames(1);

    wait_ns(rand_range(0, 5000) + 0.71);
    clock_stop_event(1'b1, rand_range(2000, 6000), "rx_clk stop");
    run_frames(1);
    wait_ns(rand_range(0, 5000) + 0.47);
    clock_stop_event(1'b0, rand_range(2000, 6000), "tx_clk stop");
    run_frames(1);
    wait_ns(rand_range(0, 5000) + 0.83);
    both_clocks_stop();
    run_frames(1);
    tx_mode = TX_RANDOM;
    for (int n = 0; n < 2; n++) begin
      wait_ns(rand_range(0, 13000) + rand_range(0, 999) / 1000.0);
      clock_stop_event(rand_range(0, 1), rand_range(1000, 4000), "random clock stop");
      run_frames(1);
    end
    quiesce("clock_stop");
  endtask

  // one plain supervisor stop with a packet read waiting inside it
  task automatic plain_stop(string what, bit frame_end_expected, bit start_source);
    logic [31:0] value;
    logic [7:0] status;
    real answered;
    sup_request();
    check_stopped(frame_end_expected, what);
    fork
      begin
        pkt_read(REG_ID, value, status, 100000);
        answered = $realtime;
        if (status != ST_DONE || value != ID_VALUE) fail($sformatf("%s: read waiting in the stop returned %02h %08h", what, status, value));
        if (answered < sup_req_fall_time) fail($sformatf("%s: read answered while the core clock was stopped", what));
      end
      begin
        wait_ns(rand_range(1000, 4000) + 0.53);
        sup_release();
        if (start_source) source_start();
        expect_resume(what, sup_req_fall_time, 0.0);
        wait_resume();
      end
    join
  endtask

  // Stop with the transmitter stalled from the moment only the given
  // number of accepted vectors is still to be sent until well after the
  // drain wait. The acknowledge must follow the last transfer within
  // ACK_AFTER_TX_CYCLES, and nothing may be left behind.
  task automatic stalled_stop(int queued, string what);
    longint latency;
    int window;
    window = -1;
    fork
      sup_request();
      begin
        while (!(sup_stop_req && rx_q.size() > 0 && rx_q[rx_q.size() - 1].subband == 6'd63
                 && core_cycle - rx_cycle[rx_cycle.size() - 1] > 60 && rx_q.size() - sb_ptr <= queued)) begin
          @(posedge core_clk);
        end
        tx_mode = TX_LOW;
        wait_core_cycles(rand_range(200, 350));
        tx_mode = TX_ALWAYS;
      end
    join
    latency = core_cycle - tx_last_cycle;
    $display("[%0t] %s: acknowledge %0d core cycles after the last transmit transfer", $realtime, what, latency);
    if (latency > ACK_AFTER_TX_CYCLES) begin
      fail($sformatf("%s: acknowledged %0d core cycles after the last transfer, more than %0d", what, latency, ACK_AFTER_TX_CYCLES));
    end
    check_stopped(1'b1, what);

    // Vectors left behind are reported once. The core has processed them,
    // so the model commits them as well and the frame at the pins may end
    // early.
    if (!drained()) begin
      window = open_window();
      while (!drained()) accept_match(sb_ptr, model.next_frame(rx_q[sb_ptr].sof));
    end
    wait_ns(rand_range(300, 1000));
    sup_release();
    expect_resume(what, sup_req_fall_time, 0.0);
    wait_resume();
    if (window >= 0) close_window(window);
  endtask

  task automatic test_sup_stop();
    logic [31:0] value;
    logic [7:0] status;
    int window;
    int target;
    real answered;

    bring_up();
    src_settings = random_settings(1'b1, 1'b0);
    src_settings.level = 8'd8;
    src_settings.delay = 4'd2;
    src_settings.track_shift = 4'd6;
    src_settings.lms_shift = 4'd8;
    src_settings.gain = 8'd64;
    refresh_on = 1'b1;
    write_settings();
    source_start();
    run_frames(2);

    // plain stop mid-frame
    wait_ns(rand_range(0, 12000) + 0.21);
    plain_stop("stop mid-frame", 1'b1, 1'b0);
    run_frames(1);

    // channelizer idle between frames
    quiesce("before idle stop");
    wait_ns(rand_range(500, 2500));
    plain_stop("stop while idle", 1'b1, 1'b1);
    run_frames(1);

    // slow transmitter when the stop is requested
    target = rand_range(52, 62);
    while (int'(pres_subband) != target) @(posedge rx_clk);
    tx_mode = TX_LOW;
    fork
      sup_request();
      begin
        wait_core_cycles(rand_range(20, 120));
        tx_mode = TX_ALWAYS;
      end
    join
    check_stopped(1'b1, "stop with a slow transmitter");
    wait_ns(rand_range(500, 2000));
    sup_release();
    expect_resume("stop with a slow transmitter", sup_req_fall_time, 0.0);
    wait_resume();
    run_frames(1);

    // rx_clk stopped mid-frame before the request
    target = rand_range(10, 50);
    while (int'(pres_subband) != target) @(posedge rx_clk);
    window = open_window();
    stop_clock(1'b1);
    note_rx_resync();
    wait_core_cycles(rand_range(0, 100));
    sup_request();
    check_stopped(1'b0, "stop after rx_clk stopped");
    wait_ns(rand_range(500, 2000));
    if (rand_range(0, 1) == 0) begin
      start_clock(1'b1);
      wait_ns(rand_range(500, 2000));
      sup_release();
    end else begin
      sup_release();
      wait_ns(rand_range(0, 2000));
      start_clock(1'b1);
    end
    expect_resume("stop after rx_clk stopped", rx_first_rise_time > sup_req_fall_time ? rx_first_rise_time : sup_req_fall_time, 0.0);
    wait_resume();
    close_window(window);
    run_frames(1);

    // clock stops and reset pulses inside a stop lose nothing
    wait_ns(rand_range(0, 12000) + 0.67);
    sup_request();
    check_stopped(1'b1, "stop with disturbances inside");
    for (int n = 0; n < 4; n++) begin
      case ((n + target) % 4)
        0: begin
          stop_clock(1'b0);
          wait_ns(rand_range(500, 1500));
          start_clock(1'b0);
        end
        1: begin
          stop_clock(1'b1);
          wait_ns(rand_range(500, 1500));
          start_clock(1'b1);
        end
        2: begin
          rx_rst_n = 1'b0;
          note_rx_resync();
          wait_ns(rand_range(50, 300) + 0.31);
          rx_rst_n = 1'b1;
        end
        default: begin
          tx_rst_n = 1'b0;
          wait_ns(rand_range(50, 300) + 0.43);
          tx_rst_n = 1'b1;
        end
      endcase
      wait_ns(rand_range(100, 800));
    end
    if (!sup_stop_ack) fail("sup_stop_ack fell during rx and tx disturbances inside the stop");
    sup_release();
    expect_resume("stop with disturbances inside", sup_req_fall_time, 0.0);
    wait_resume();
    run_frames(1);

    // core reset during a stop keeps the gate closed
    src_zero_next = 1'b1;
    while (!(src_zero && pres_subband > 6'd20)) @(posedge rx_clk);
    sup_request();
    check_stopped(1'b1, "stop with a core reset inside");
    fork
      begin
        pkt_read(REG_ID, value, status, 100000);
        answered = $realtime;
        if (answered < sup_req_fall_time) fail("read answered while the core was stopped and reset");
        if (!(status == ST_UNAVAILABLE || (status == ST_DONE && value == ID_VALUE))) begin
          fail($sformatf("read waiting through a stop with core reset returned %02h %08h", status, value));
        end
      end
      begin
        wait_ns(rand_range(200, 1000));
        core_rst_n = 1'b0;
        note_core_reset();
        wait_ns(rand_range(100, 800) + 0.77);
        core_rst_n = 1'b1;
        wait_ns(2000.0);
        if (!sup_stop_ack) fail("core reset during a stop dropped sup_stop_ack");
        sup_release();
        expect_resume("stop with a core reset inside", sup_req_fall_time, 0.0);
      end
    join
    restore_after_core_reset("core reset in a stop");
    wait_resume();
    run_frames(2);

    // transmitter stalled through the drain wait, first with one vector
    // left, then with three, which must all be sent before the acknowledge
    stalled_stop(1, "stop with the last vector stalled");
    run_frames(1);
    stalled_stop(3, "stop with three vectors stalled");
    run_frames(1);

    quiesce("sup_stop");
    reg_read(REG_TX_DROPS, value);
    if (value[15:0] != 16'd0) fail($sformatf("TX_DROPS %0d", value[15:0]));
  endtask

  // four stops and restarts of mixed kinds at random phases
  task automatic test_stops4();
    int kinds [4];
    bring_up();
    src_settings = random_settings(1'b0, 1'b0);
    stateless = 1'b1;
    refresh_on = 1'b1;
    write_settings();
    source_start();
    run_frames(1);

    kinds[0] = rand_range(0, 1) * 2;
    kinds[1] = 1;
    kinds[2] = 3;
    kinds[3] = rand_range(0, 3);
    for (int i = 3; i > 0; i--) begin
      int j;
      int t;
      j = rand_range(0, i);
      t = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = t;
    end

    for (int n = 0; n < 4; n++) begin
      wait_ns(rand_range(0, 13000) + rand_range(0, 999) / 1000.0);
      case (kinds[n])
        0: clock_stop_event(1'b1, rand_range(1000, 5000), $sformatf("stop %0d: rx_clk", n));
        1: clock_stop_event(1'b0, rand_range(1000, 5000), $sformatf("stop %0d: tx_clk", n));
        2: both_clocks_stop();
        default: stalled_stop(1, $sformatf("stop %0d: supervisor, last vector stalled", n));
      endcase
      run_frames(1);
    end
    quiesce("stops4");
  endtask

  // leakage of one file into the memories, writing only words that change
  task automatic load_leakage(logic [63:0] file [512]);
    for (int s = 0; s < 64; s++) begin
      for (int a = 0; a < 4; a++) begin
        if (file[8 * s + a] != model.leak0[4 * s + a]) begin
          mem_write64(SEL_LEAK0, 4 * s + a, file[8 * s + a]);
          model.leak0[4 * s + a] = file[8 * s + a];
        end
        if (file[8 * s + 4 + a] != model.leak1[4 * s + a]) begin
          mem_write64(SEL_LEAK1, 4 * s + a, file[8 * s + 4 + a]);
          model.leak1[4 * s + a] = file[8 * s + 4 + a];
        end
      end
    end
  endtask

  task automatic one_pass(string where, output logic [15:0] cycles);
    logic [31:0] passes_start;
    logic [31:0] value;
    reg_read(REG_PASSES, passes_start);
    write_control(1'b1);
    wait_refresh_idle(where);
    reg_read(REG_PASSES, value);
    if (value[15:0] != passes_start[15:0] + 16'd1) fail($sformatf("%s: PASSES went from %0d to %0d", where, passes_start[15:0], value[15:0]));
    reg_read(REG_PASS_CYCLES, value);
    cycles = value[15:0];
    $display("[%0t] %s: pass of %0d core cycles", $realtime, where, cycles);
  endtask

  task automatic compare_leakage(int s);
    logic [63:0] word;
    for (int a = 0; a < 4; a++) begin
      mem_read64(SEL_LEAK0, 4 * s + a, word);
      if (word != model.leak0[4 * s + a]) fail($sformatf("leak0 word %0d: %016h, expected %016h", 4 * s + a, word, model.leak0[4 * s + a]));
      mem_read64(SEL_LEAK1, 4 * s + a, word);
      if (word != model.leak1[4 * s + a]) fail($sformatf("leak1 word %0d: %016h, expected %016h", 4 * s + a, word, model.leak1[4 * s + a]));
    end
  endtask

  task automatic compare_pass(logic [63:0] file [1536], int s, string which);
    logic [63:0] record [24];
    for (int i = 0; i < 24; i++) record[i] = file[24 * s + i];
    compare_record(record, s, which);
  endtask

  // eigenbases and weights of one subband against 24 expected words
  task automatic compare_record(logic [63:0] record [24], int s, string which);
    logic [63:0] word;
    int wrong;
    string first;
    wrong = 0;
    first = "";
    for (int i = 0; i < 24; i++) begin
      int sel;
      sel = (i < 8) ? SEL_EIG_RX : (i < 16) ? SEL_EIG_TX : SEL_WEIGHTS;
      mem_read64(sel, 8 * s + (i % 8), word);
      if (word != record[i]) begin
        if (wrong == 0) begin
          first = $sformatf("%s word %0d reads %016h, expected %016h",
                            (i < 8) ? "eig_rx" : (i < 16) ? "eig_tx" : "weights", i % 8, word, record[i]);
        end
        wrong++;
      end
    end
    if (wrong != 0) fail($sformatf("%s subband %0d: %0d of 24 words differ, first %s", which, s, wrong, first));
  endtask

  function automatic void record_of(logic [63:0] file [1536], int s, output logic [63:0] record [24]);
    for (int i = 0; i < 24; i++) record[i] = file[24 * s + i];
  endfunction

  // subbands whose pair changed in a pass, on either side
  function automatic void pair_changes(logic [63:0] file [1536], bit first, logic [63:0] previous [1536], output bit cleared [64]);
    logic [63:0] record [24];
    logic [63:0] old_record [24];
    for (int s = 0; s < 64; s++) begin
      int rx_pair;
      int tx_pair;
      int rx_old;
      int tx_old;
      record_of(file, s, record);
      rx_pair = pair_code(record, 1'b0);
      tx_pair = pair_code(record, 1'b1);
      if (first) begin
        rx_old = 1;
        tx_old = 1;
      end else begin
        record_of(previous, s, old_record);
        rx_old = pair_code(old_record, 1'b0);
        tx_old = pair_code(old_record, 1'b1);
      end
      if (rx_pair < 0 || tx_pair < 0 || rx_pair / 4 >= rx_pair % 4 || tx_pair / 4 >= tx_pair % 4) begin
        fail($sformatf("expected pass data of subband %0d: weights are not two ordered eigenvector columns", s));
      end
      cleared[s] = (rx_pair != rx_old) || (tx_pair != tx_old);
    end
  endfunction

  function automatic void arm_switches(logic [63:0] file [1536], bit cleared [64]);
    for (int s = 0; s < 64; s++) begin
      for (int i = 0; i < 8; i++) switch_weights[s][i] = file[24 * s + 16 + i];
      switch_clear[s] = cleared[s];
      switch_pending[s] = 1'b1;
    end
  endfunction

  function automatic void check_clear_file(logic [63:0] flags [64], bit cleared [64], string name);
    for (int s = 0; s < 64; s++) begin
      if (cleared[s] != (flags[s] != 64'd0)) fail($sformatf("test data: %s flag of subband %0d disagrees with the pair change", name, s));
    end
  endfunction

  task automatic test_refresh();
    bit ok;
    bit cleared1 [64];
    bit cleared2 [64];
    bit nonzero_before [64];
    int subset [$];
    int flagged [$];
    int unflagged;
    int slot2;
    logic [15:0] cycles;
    logic [31:0] value;

    load_files(ok);
    if (!ok) return;
    bring_up();
    gain_exact = 1'b1;
    src_settings = random_settings(1'b1, 1'b0);
    refresh_on = 1'b0;
    write_settings();
    wait_refresh_idle("refresh");

    // The second pass's orthonormality correction follows the pass count
    // mod 12, and the case file holds pass 2 for each count.
    reg_read(REG_PASSES, value);
    slot2 = (int'(value[15:0]) + 1) % 12;
    for (int i = 0; i < 1536; i++) file_pass2[i] = file_pass2_all[1536 * slot2 + i];
    for (int i = 0; i < 64; i++) file_clear2[i] = file_clear2_all[64 * slot2 + i];

    // taps grow under LMS
    source_start();
    run_frames(3);
    quiesce("refresh before pass 1");

    // first pass from identity, under traffic
    load_leakage(file_g);
    pair_changes(file_pass1, 1'b1, file_pass1, cleared1);
    check_clear_file(file_clear1, cleared1, "jacobi_clear1.hex");
    arm_switches(file_pass1, cleared1);
    source_start();
    run_frames(1);
    one_pass("pass 1 under traffic", cycles);
    if (int'(cycles) > REFRESH_CYCLES_MAX) fail($sformatf("pass 1 took %0d core cycles", cycles));
    run_frames(1);
    quiesce("refresh after pass 1");
    $display("[%0t] weight switches seen in the stream: %0d", $realtime, switches_seen);
    finish_switches();
    for (int s = 0; s < 64; s++) begin
      if (file_clear2[s] != 64'd0) flagged.push_back(s);
    end
    subset.push_back(0);
    subset.push_back(63);
    for (int n = 0; n < flagged.size() && n < 3; n++) subset.push_back(flagged[n]);
    for (int n = 0; n < 3; n++) subset.push_back(rand_range(1, 62));
    foreach (subset[n]) compare_pass(file_pass1, subset[n], "pass 1");

    // every subband's new weights checked through the stream
    source_start();
    run_frames(3);
    quiesce("refresh after pass 1");

    // second pass, quiet, with tap clearing
    for (int s = 0; s < 64; s++) nonzero_before[s] = model.taps_nonzero(s);
    load_leakage(file_g2);
    one_pass("pass 2", cycles);
    foreach (subset[n]) compare_leakage(subset[n]);
    foreach (subset[n]) compare_pass(file_pass2, subset[n], "pass 2");
    pair_changes(file_pass2, 1'b0, file_pass1, cleared2);
    check_clear_file(file_clear2, cleared2, "jacobi_clear2.hex");
    arm_switches(file_pass2, cleared2);
    finish_switches();

    // cleared taps read back zero, others as the model
    ok = 1'b0;
    unflagged = -1;
    foreach (flagged[n]) begin
      if (nonzero_before[flagged[n]]) ok = 1'b1;
      for (int p = 0; p < 4; p++) begin
        for (int d = 0; d < 4; d++) begin
          mem_read_taps(p, 4 * flagged[n] + d, value);
          if (value != 32'd0) fail($sformatf("taps%0d of subband %0d not cleared by pass 2: %08h", p, flagged[n], value));
        end
      end
    end
    if (!ok) fail("no flagged subband had non-zero taps before pass 2, so tap clearing went unchecked");
    for (int s = 0; s < 64 && unflagged < 0; s++) begin
      if (!cleared2[s] && model.taps_nonzero(s)) unflagged = s;
    end
    if (unflagged >= 0) begin
      for (int p = 0; p < 4; p++) begin
        for (int d = 0; d < 4; d++) begin
          mem_read_taps(p, 4 * unflagged + d, value);
          if (value != model.taps[p][4 * unflagged + d]) fail($sformatf("taps%0d of subband %0d changed by pass 2", p, unflagged));
        end
      end
    end

    source_start();
    run_frames(2);
    quiesce("refresh after pass 2");
    check_gain_done("refresh");

    // Two leakage matrices whose refresh from the identity depends on the
    // lowest bits of the transform's sums. A core reset gives the identity.
    core_rst_n = 1'b0;
    note_core_reset();
    wait_ns(300.0);
    core_rst_n = 1'b1;
    wait_init("refresh rounding cases");
    write_control();
    wait_refresh_idle("refresh rounding cases");
    for (int c = 0; c < 2; c++) begin
      int s;
      s = int'(file_rounding[33 * c][5:0]);
      for (int a = 0; a < 4; a++) begin
        mem_write64(SEL_LEAK0, 4 * s + a, file_rounding[33 * c + 1 + a]);
        mem_write64(SEL_LEAK1, 4 * s + a, file_rounding[33 * c + 5 + a]);
      end
    end
    one_pass("rounding cases", cycles);
    for (int c = 0; c < 2; c++) begin
      logic [63:0] record [24];
      for (int i = 0; i < 24; i++) record[i] = file_rounding[33 * c + 9 + i];
      compare_record(record, int'(file_rounding[33 * c][5:0]), "rounding case");
    end
  endtask

  // eigenbasis read racing the refresh write-back
  task automatic test_eig_read();
    logic [15:0] base_cycles;
    logic [15:0] cycles;
    logic [31:0] value;
    logic [31:0] passes_before;
    logic [7:0] status;
    logic [63:0] word;
    longint start;
    int target;
    int early;
    int sel;

    bring_up();
    src_settings = reset_settings();
    src_settings.tracker = 1'b0;
    refresh_on = 1'b0;
    write_control();
    wait_refresh_idle("eig_read");

    // leakage in the target subband so its write-back changes the basis
    target = rand_range(24, 48);
    early = rand_range(0, 3);
    for (int a = 0; a < 4; a++) begin
      for (int p = 0; p < 4; p++) word[16 * p +: 16] = 16'(rand_range(-3000, 3000));
      mem_write64(SEL_LEAK0, 4 * target + a, word);
      for (int p = 0; p < 4; p++) word[16 * p +: 16] = 16'(rand_range(-3000, 3000));
      mem_write64(SEL_LEAK1, 4 * target + a, word);
    end

    // quiet pass for the reference time
    one_pass("quiet pass", base_cycles);

    // read open across the target's write-back
    sel = rand_range(0, 1) ? SEL_EIG_TX : SEL_EIG_RX;
    reg_read(REG_PASSES, passes_before);
    write_control(1'b1);
    start = pkt_last_byte_cycle;
    reg_read(mem_address(sel, 8 * target, 0), value);
    for (int i = 1; i < 14; i++) reg_read(mem_address(sel, 8 * target + i / 2, i % 2), value);
    wait_refresh_idle("eig_read torn pass");
    reg_read(mem_address(sel, 8 * target + 7, 0), value);
    reg_read(mem_address(sel, 8 * target + 7, 1), value);
    read_status(value);
    if (!value[5]) fail($sformatf("STATUS.eig_read_torn low after subband %0d was written back during its read", target));
    reg_read(REG_PASSES, value);
    if (value[15:0] != passes_before[15:0] + 16'd1) fail("pass with an open read did not complete once");
    reg_read(REG_PASS_CYCLES, value);
    cycles = value[15:0];
    $display("[%0t] pass with an open read: %0d core cycles, quiet pass %0d", $realtime, cycles, base_cycles);
    if (longint'(cycles) > longint'(base_cycles) + TORN_PASS_MARGIN || int'(cycles) > REFRESH_CYCLES_MAX) begin
      fail($sformatf("pass with an open read took %0d core cycles against %0d quiet", cycles, base_cycles));
    end

    // read with no refresh running
    for (int i = 0; i < 16; i++) reg_read(mem_address(sel, 8 * target + i / 2, i % 2), value);
    read_status(value);
    if (value[5]) fail("STATUS.eig_read_torn high after a read with no refresh running");

    // read opened after the subband's write-back in this pass
    sel = (sel == SEL_EIG_RX) ? SEL_EIG_TX : SEL_EIG_RX;
    write_control(1'b1);
    start = pkt_last_byte_cycle;
    wait_core_cycles(3000);
    reg_read(mem_address(sel, 8 * early, 0), value);
    read_status(value);
    if (!value[1]) fail("refresh finished too early for the late-open case");
    wait_refresh_idle("eig_read late open");
    for (int i = 1; i < 16; i++) reg_read(mem_address(sel, 8 * early + i / 2, i % 2), value);
    read_status(value);
    if (value[5]) fail($sformatf("STATUS.eig_read_torn set although subband %0d was written back before its read", early));

    // cfg reset in the middle of an eigenbasis read
    reg_read(REG_PASSES, passes_before);
    write_control(1'b1);
    start = pkt_last_byte_cycle;
    wait_core_cycles(rand_range(200, 2000));
    fork
      pkt_read(mem_address(sel, 8 * target, 0), value, status);
      begin
        int out_base;
        out_base = pkt_out_taken;
        while (pkt_out_taken < out_base + 2) @(posedge cfg_clk);
        wait_ns(rand_range(100, 3900) / 100.0);
        cfg_rst_n = 1'b0;
        wait_ns(rand_range(1, 5) * cfg_period + 0.59);
        cfg_rst_n = 1'b1;
      end
    join
    wait_init("eig_read after cfg reset");
    forever begin
      read_status(value);
      if (!value[1]) break;
      if (core_cycle - start > REFRESH_CYCLES_MAX + REFRESH_COUNT_MARGIN) begin
        fail("refresh stopped or slowed by a cfg reset during an eigenbasis read");
        break;
      end
    end
    reg_read(REG_PASSES, value);
    if (value[15:0] != passes_before[15:0] + 16'd1) fail("pass with a cfg reset during a read did not complete once");
    reg_read(REG_PASS_CYCLES, value);
    if (longint'(value[15:0]) > longint'(base_cycles) + TORN_PASS_MARGIN) fail($sformatf("pass with a cfg reset took %0d core cycles", value[15:0]));
  endtask

  // Memory and register requests back to back while the supervisor stops
  // and restarts the core. The read that opens each round is sent at an
  // offset from the stop request that moves by 8 core cycles a round, so
  // that some round has a memory access in flight as the core clock stops.
  // The requests that follow wait for the restart, and every answer must
  // still be its own.
  task automatic requests_across_stops();
    logic [63:0] weight;
    logic [63:0] leak;
    logic [63:0] history;
    logic [31:0] value;
    logic [31:0] tap;
    int weight_word;
    int leak_word;
    int history_word;
    int tap_word;

    weight_word = rand_range(0, 511);
    leak_word = rand_range(0, 255);
    history_word = rand_range(0, 255);
    tap_word = rand_range(0, 255);
    weight = {rand32(), rand32()};
    leak = {rand32(), rand32()};
    history = {rand32(), rand32()};
    mem_write64(SEL_WEIGHTS, weight_word, weight);
    mem_write64(SEL_LEAK1, leak_word, leak);
    mem_write64(SEL_HISTORY, history_word, history);
    for (int round = 0; round < 12; round++) begin
      int offset;
      int half;
      offset = 8 * round - 48;
      half = round % 2;
      @(posedge cfg_clk);
      fork
        begin
          wait_core_cycles((offset < 0) ? -offset : 0);
          sup_request();
          wait_ns(rand_range(200, 600));
          sup_release();
        end
        begin
          wait_core_cycles((offset > 0) ? offset : 0);
          reg_read(mem_address(SEL_WEIGHTS, weight_word, half), value);
          if (value != weight[32 * half +: 32]) fail($sformatf("round %0d: weights word %0d read %08h across a stop", round, weight_word, value));
          reg_read(mem_address(SEL_LEAK1, leak_word, 1 - half), value);
          if (value != leak[32 * (1 - half) +: 32]) fail($sformatf("round %0d: leak1 word %0d read %08h across a stop", round, leak_word, value));
          tap = rand32();
          mem_write_taps(round % 4, tap_word, tap);
          mem_write_taps((round + 1) % 4, tap_word, ~tap);
          reg_read(REG_PROBE_LEVEL, value);
          if (value[7:0] != src_settings.level) fail($sformatf("round %0d: PROBE_LEVEL read %0d across a stop", round, value[7:0]));
          reg_read(mem_address(SEL_HISTORY, history_word, half), value);
          if (value != history[32 * half +: 32]) fail($sformatf("round %0d: history word %0d read %08h across a stop", round, history_word, value));
          mem_read_taps(round % 4, tap_word, value);
          if (value != tap) fail($sformatf("round %0d: taps%0d word %0d read %08h, written %08h", round, round % 4, tap_word, value, tap));
          mem_read_taps((round + 1) % 4, tap_word, value);
          if (value != ~tap) fail($sformatf("round %0d: taps%0d word %0d read %08h, written %08h", round, (round + 1) % 4, tap_word, value, ~tap));
        end
      join
    end
  endtask

  // packet protocol corners
  task automatic test_pkt();
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [7:0] status;
    logic [7:0] bytes [7];
    logic [7:0] response [6];
    logic [15:0] unmapped [8];
    int word;

    bring_up();

    // reset values
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID %08h", value));
    reg_read(REG_CONTROL, value);
    if (value[3:0] != 4'b1101) fail($sformatf("CONTROL reset value %01h", value[3:0]));
    reg_read(REG_PROBE_LEVEL, value);
    if (value[7:0] != 8'd8) fail($sformatf("PROBE_LEVEL reset value %0d", value[7:0]));
    reg_read(REG_PROBE_DELAY, value);
    if (value[3:0] != 4'd2) fail($sformatf("PROBE_DELAY reset value %0d", value[3:0]));
    reg_read(REG_TRACK_SHIFT, value);
    if (value[3:0] != 4'd6) fail($sformatf("TRACK_SHIFT reset value %0d", value[3:0]));
    reg_read(REG_LMS_SHIFT, value);
    if (value[3:0] != 4'd8) fail($sformatf("LMS_SHIFT reset value %0d", value[3:0]));
    reg_read(REG_RELAY_GAIN, value);
    if (value[7:0] != 8'd64) fail($sformatf("RELAY_GAIN reset value %0d", value[7:0]));
    reg_read(REG_GAIN_LIMIT, value);
    if (value[7:0] != 8'd200) fail($sformatf("GAIN_LIMIT reset value %0d", value[7:0]));
    reg_read(REG_TX_DROPS, value);
    if (value[15:0] != 16'd0) fail($sformatf("TX_DROPS reset value %0d", value[15:0]));
    read_status(value);
    if (value[0] != 1'b1 || value[4:2] != 3'b000) fail($sformatf("STATUS %02h after bring-up", value[5:0]));

    // register fields
    refresh_on = 1'b0;
    src_settings = random_settings(rand_range(0, 1), rand_range(0, 1));
    write_settings();
    wait_refresh_idle("pkt");
    reg_read(REG_CONTROL, value);
    if (value[3:0] != control_word(src_settings, 1'b0, 1'b0)) fail($sformatf("CONTROL read %01h", value[3:0]));
    reg_read(REG_PROBE_LEVEL, value);
    if (value[7:0] != src_settings.level) fail("PROBE_LEVEL read back wrong");
    reg_read(REG_PROBE_DELAY, value);
    if (value[3:0] != src_settings.delay) fail("PROBE_DELAY read back wrong");
    reg_read(REG_TRACK_SHIFT, value);
    if (value[3:0] != src_settings.track_shift) fail("TRACK_SHIFT read back wrong");
    reg_read(REG_LMS_SHIFT, value);
    if (value[3:0] != src_settings.lms_shift) fail("LMS_SHIFT read back wrong");
    reg_read(REG_RELAY_GAIN, value);
    if (value[7:0] != src_settings.gain) fail("RELAY_GAIN read back wrong");
    value = rand_range(0, 255);
    write_gain_limit(int'(value[7:0]));
    reg_read(REG_GAIN_LIMIT, low);
    if (low[7:0] != value[7:0]) fail("GAIN_LIMIT read back wrong");

    // memory windows, with back-pressure and gaps in requests
    pkt_out_stall = 50;
    pkt_in_gaps = 1'b1;
    for (int sel = SEL_LEAK0; sel <= SEL_HISTORY; sel++) begin
      int words;
      words = (sel == SEL_EIG_RX || sel == SEL_EIG_TX || sel == SEL_WEIGHTS) ? 512 : 256;
      word = (rand_range(0, 1) == 0) ? words - 1 : rand_range(0, words - 2);
      low = rand32();
      high = rand32();
      reg_write(mem_address(sel, word, 0), low);
      if (sel >= SEL_TAPS0 && sel < SEL_HISTORY) begin
        reg_read(mem_address(sel, word, 0), value);
        if (value != low) fail($sformatf("taps window %0d word %0d: half 0 reads %08h after writing %08h", sel, word, value, low));
        reg_read(mem_address(sel, word, 1), value);
        if (value != 32'd0) fail($sformatf("taps window %0d word %0d: half 1 reads %08h", sel, word, value));
      end else begin
        reg_write(mem_address(sel, word, 1), high);
        reg_read(mem_address(sel, word, 0), value);
        if (value != low) fail($sformatf("window %0d word %0d: half 0 reads %08h after writing %08h", sel, word, value, low));
        reg_read(mem_address(sel, word, 1), value);
        if (value != high) fail($sformatf("window %0d word %0d: half 1 reads %08h after writing %08h", sel, word, value, high));

        // a lone half 1 commits with the held half 0
        high = rand32();
        reg_write(mem_address(sel, word, 1), high);
        reg_read(mem_address(sel, word, 0), value);
        if (value != low) fail($sformatf("window %0d word %0d: held half 0 lost, reads %08h", sel, word, value));
        reg_read(mem_address(sel, word, 1), value);
        if (value != high) fail($sformatf("window %0d word %0d: lone half 1 reads %08h", sel, word, value));
      end
    end

    // long stall in the middle of a response
    fork
      reg_read(REG_ID, value);
      begin
        int out_base;
        out_base = pkt_out_taken;
        while (pkt_out_taken < out_base + 2) @(posedge cfg_clk);
        pkt_out_hold = 1'b1;
        repeat (50) @(posedge cfg_clk);
        pkt_out_hold = 1'b0;
      end
    join
    if (value != ID_VALUE) fail("ID read through a long stall wrong");
    pkt_out_stall = 0;
    pkt_in_gaps = 1'b0;
    requests_across_stops();

    // unmapped addresses leave everything as it was
    unmapped[0] = 16'h000C;
    unmapped[1] = 16'h0013;
    unmapped[2] = 16'h0103;
    unmapped[3] = 16'h0803;
    unmapped[4] = 16'h0FFF;
    unmapped[5] = 16'hB003;
    unmapped[6] = 16'hC000;
    unmapped[7] = 16'hF003;
    foreach (unmapped[n]) begin
      pkt_read(unmapped[n], value, status);
      if (status != ST_UNMAPPED) fail($sformatf("read of %04h returned status %02h", unmapped[n], status));
      if (value != 32'd0) fail($sformatf("read of %04h returned data %08h", unmapped[n], value));
      pkt_write(unmapped[n], 32'h0000_00A5, status);
      if (status != ST_UNMAPPED) fail($sformatf("write of %04h returned status %02h", unmapped[n], status));
    end
    reg_read(REG_PROBE_LEVEL, value);
    if (value[7:0] != src_settings.level) fail("a write to an unmapped address changed PROBE_LEVEL");
    reg_read(REG_GAIN_LIMIT, value);
    if (int'(value[7:0]) != gain_limit_now) fail("a write to an unmapped address changed GAIN_LIMIT");

    // bad commands, then a good request
    foreach (bytes[n]) bytes[n] = 8'd0;
    for (int n = 0; n < 5; n++) begin
      case (n)
        0: bytes[0] = 8'h00;
        1: bytes[0] = 8'hFF;
        2: bytes[0] = 8'h77;
        3: bytes[0] = 8'h72;
        default: bytes[0] = 8'(rand_range(0, 255));
      endcase
      if (bytes[0] == 8'h57 || bytes[0] == 8'h52) bytes[0] = 8'h3A;
      pkt_request(bytes, 1, 2, response, 20000);
      if (response[0] != 8'h3F || response[1] != ST_BAD_COMMAND) fail($sformatf("command %02h answered %02h %02h", bytes[0], response[0], response[1]));
    end
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail("ID read after bad commands wrong");

    // core unavailable during a core reset; the refused write has no effect
    core_rst_n = 1'b0;
    wait_ns(100.0);
    pkt_read(REG_ID, value, status);
    if (status != ST_UNAVAILABLE || value != 32'd0) fail($sformatf("read during core reset: status %02h data %08h", status, value));
    pkt_write(REG_PROBE_LEVEL, 32'h55, status);
    if (status != ST_UNAVAILABLE) fail($sformatf("write during core reset: status %02h", status));
    wait_ns(rand_range(0, 400) + 0.17);
    core_rst_n = 1'b1;
    pkt_read(REG_ID, value, status);
    if (status != ST_UNAVAILABLE || value != 32'd0) fail($sformatf("read in the first cycle after core reset: status %02h data %08h", status, value));
    wait_init("pkt core reset");
    reg_read(REG_PROBE_LEVEL, value);
    if (value[7:0] != 8'd8) fail($sformatf("PROBE_LEVEL %0d after core reset", value[7:0]));
    reg_read(REG_CONTROL, value);
    if (value[3:0] != 4'b1101) fail($sformatf("CONTROL %01h after core reset", value[3:0]));
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin
    #0.5;
    case (test_name)
      "workload":   run_limit_ns = 1.5e6;
      "refresh":    run_limit_ns = 6.0e6;
      "eig_read":   run_limit_ns = 1.5e6;
      default:      run_limit_ns = 1.5e6;
    endcase
    fork
      begin
        #(run_limit_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", run_limit_ns));
        finish_run();
      end
    join_none
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    if (!(test_name inside {"workload", "reset_core", "reset_rx", "reset_tx", "reset_cfg", "clock_stop",
                            "sup_stop", "stops4", "refresh", "eig_read", "pkt"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    wait (test_finished);
    $display("%0d rx vectors accepted, %0d tx vectors checked, %0d core cycles", rx_accepts, tx_count, core_cycle);
    finish_run();
  end

  // one process per test keeps each coroutine of a moderate size
  initial begin #1; if (test_name == "workload") begin test_workload(); test_finished = 1'b1; end end
  initial begin #1; if (test_name == "reset_core") begin test_reset_core(); test_finished = 1'b1; end end
  initial begin #1; if (test_name == "reset_rx") begin test_reset_rx(); test_finished = 1'b1; end end
  initial begin #1; if (test_name == "reset_tx") begin test_reset_tx(); test_finished = 1'b1; end end
  initial begin #1; if (test_name == "reset_cfg") begin test_reset_cfg(); test_finished = 1'b1; end end
  initial begin #1; if (test_name == "clock_stop") begin test_clock_stop(); test_finished = 1'b1; end end
  initial begin #1; if (test_name == "sup_stop") begin test_sup_stop(); test_finished = 1'b1; end end
  initial begin #1; if (test_name == "stops4") begin test_stops4(); test_finished = 1'b1; end end
  initial begin #1; if (test_name == "refresh") begin test_refresh(); test_finished = 1'b1; end end
  initial begin #1; if (test_name == "eig_read") begin test_eig_read(); test_finished = 1'b1; end end
  initial begin #1; if (test_name == "pkt") begin test_pkt(); test_finished = 1'b1; end end

endmodule
