// Reference model of the per-vector arithmetic of jijiga_fbc
`timescale 1ns/1ps
package fbc_ref_pkg;

  // register settings that shape one vector's arithmetic
  typedef struct packed {
    logic       lms;
    logic       tracker;
    logic [7:0] gain;
    logic [7:0] level;
    logic [3:0] lms_shift;
    logic [3:0] track_shift;
    logic [3:0] delay;
  } settings_t;

  // one receive vector as it was accepted, with the settings meant for it
  typedef struct packed {
    logic         sof;
    logic [5:0]   subband;
    logic [111:0] data;
    settings_t    settings;
  } rx_vector_t;

  // one transmit vector as seen at the pins
  typedef struct packed {
    logic         sof;
    logic [5:0]   subband;
    logic [127:0] data;
  } tx_vector_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s.lms = 1'b1;
    s.tracker = 1'b1;
    s.gain = 8'd64;
    s.level = 8'd8;
    s.lms_shift = 4'd8;
    s.track_shift = 4'd6;
    s.delay = 4'd2;
    return s;
  endfunction

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint s16(logic [15:0] word);
    return longint'($signed(word));
  endfunction

  function automatic longint s14(logic [13:0] word);
    return longint'($signed(word));
  endfunction

  // probe chips of frame f and subband s
  function automatic logic [7:0] probe(int frame, int subband);
    logic [15:0] v;
    v = {frame[9:0], subband[5:0]} ^ 16'hACE1;
    v = v ^ (v << 7);
    v = v ^ (v >> 9);
    v = v ^ (v << 8);
    return v[7:0] ^ v[15:8];
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int bit_length(longint value);
    int n;
    n = 0;
    while (value > 0) begin
      value = value >> 1;
      n++;
    end
    return n;
  endfunction

  // rf_gain of a frame from its bit length total
  function automatic int gain_word(int bits, int limit);
    int raw;
    raw = 255 - 4 * bits;
    return (raw > limit) ? limit : raw;
  endfunction

  function automatic logic [63:0] identity_weight(int antenna);
    logic [63:0] w;
    w = 64'd0;
    if (antenna == 0) w[15:0] = 16'h4000;
    if (antenna == 1) w[47:32] = 16'h4000;
    return w;
  endfunction

  class fbc_model;
    int          frame;
    logic [63:0] weights [512];
    logic [31:0] taps [4][256];
    logic [63:0] leak0 [256];
    logic [63:0] leak1 [256];
    longint      hist_re [64][2][4];
    longint      hist_im [64][2][4];
    int          pushes [64];

    // frame sums of the gain unit, and the bit length totals of ended frames
    longint      leak_level;
    longint      residual_sum;
    longint      leak_sum;
    int          frame_vectors;
    int          frame_bits [$];

    // results of the last step, kept for diagnostics
    longint      last_y_re [2];
    longint      last_y_im [2];
    longint      last_e_re [2];
    longint      last_e_im [2];
    longint      last_z_re [2];
    longint      last_z_im [2];

    function new();
      init();
    endfunction

    // contents after a core reset and its initialisation
    function void init();
      frame = 0;
      leak_level = 0;
      residual_sum = 0;
      leak_sum = 0;
      frame_vectors = 0;
      frame_bits.delete();
      for (int s = 0; s < 64; s++) begin
        for (int i = 0; i < 4; i++) begin
          weights[8 * s + i] = identity_weight(i);
          weights[8 * s + 4 + i] = identity_weight(i);
        end
        for (int j = 0; j < 2; j++) begin
          for (int d = 0; d < 4; d++) begin
            hist_re[s][j][d] = 0;
            hist_im[s][j][d] = 0;
          end
        end
        pushes[s] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        for (int a = 0; a < 256; a++) taps[p][a] = 32'd0;
      end
      for (int a = 0; a < 256; a++) begin
        leak0[a] = 64'd0;
        leak1[a] = 64'd0;
      end
    endfunction

    function void copy_from(fbc_model other);
      frame = other.frame;
      weights = other.weights;
      taps = other.taps;
      leak0 = other.leak0;
      leak1 = other.leak1;
      hist_re = other.hist_re;
      hist_im = other.hist_im;
      pushes = other.pushes;
      leak_level = other.leak_level;
      residual_sum = other.residual_sum;
      leak_sum = other.leak_sum;
      frame_vectors = other.frame_vectors;
      frame_bits = other.frame_bits;
    endfunction

    function void end_frame();
      frame_bits.push_back(bit_length(leak_sum) + bit_length(residual_sum));
      residual_sum = 0;
      leak_sum = 0;
      frame_vectors = 0;
    endfunction

    function bit taps_nonzero(int subband);
      for (int p = 0; p < 4; p++) begin
        for (int d = 0; d < 4; d++) begin
          if (taps[p][4 * subband + d] != 32'd0) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void clear_taps(int subband);
      for (int p = 0; p < 4; p++) begin
        for (int d = 0; d < 4; d++) taps[p][4 * subband + d] = 32'd0;
      end
    endfunction

    // history word of a slot, given the slot that holds the newest entry
    function logic [63:0] history_word(int subband, int slot, int newest_slot);
      int d;
      logic [63:0] w;
      d = (newest_slot - slot) & 3;
      w[15:0] = hist_re[subband][0][d][15:0];
      w[31:16] = hist_im[subband][0][d][15:0];
      w[47:32] = hist_re[subband][1][d][15:0];
      w[63:48] = hist_im[subband][1][d][15:0];
      return w;
    endfunction

    // Output of one vector with frame number fnum. With commit set, the
    // state moves on as the core's would: LMS, history push and tracker.
    function logic [127:0] step(rx_vector_t v, int fnum, bit tx_down, bit commit);
      longint x_re [4];
      longint x_im [4];
      longint y_re [2];
      longint y_im [2];
      longint e_re [2];
      longint e_im [2];
      longint z_re [2];
      longint z_im [2];
      longint acc_re;
      longint acc_im;
      longint w_re;
      longint w_im;
      longint h_re;
      longint h_im;
      longint q_re;
      longint q_im;
      longint c_re;
      longint c_im;
      longint g_re;
      longint g_im;
      logic [127:0] out;
      logic [7:0] chips;
      logic [7:0] delayed_chips;
      logic [31:0] tap;
      logic [63:0] word;
      int s;
      int base;

      s = int'(v.subband);
      base = 8 * s;

      // receive vector
      for (int a = 0; a < 4; a++) begin
        x_re[a] = s14(v.data[28 * a +: 14]);
        x_im[a] = s14(v.data[28 * a + 14 +: 14]);
      end

      // receive combine
      for (int k = 0; k < 2; k++) begin
        acc_re = 0;
        acc_im = 0;
        for (int a = 0; a < 4; a++) begin
          word = weights[base + a];
          w_re = s16(word[32 * k +: 16]);
          w_im = s16(word[32 * k + 16 +: 16]);
          acc_re += w_re * x_re[a] + w_im * x_im[a];
          acc_im += w_re * x_im[a] - w_im * x_re[a];
        end
        y_re[k] = sat16(rnd(acc_re, 14));
        y_im[k] = sat16(rnd(acc_im, 14));
      end

      // residual FIR and relayed streams
      for (int k = 0; k < 2; k++) begin
        acc_re = 0;
        acc_im = 0;
        for (int j = 0; j < 2; j++) begin
          for (int d = 0; d < 4; d++) begin
            tap = taps[2 * k + j][4 * s + d];
            h_re = s16(tap[15:0]);
            h_im = s16(tap[31:16]);
            acc_re += h_re * hist_re[s][j][d] - h_im * hist_im[s][j][d];
            acc_im += h_re * hist_im[s][j][d] + h_im * hist_re[s][j][d];
          end
        end
        e_re[k] = sat16(y_re[k] - sat16(rnd(acc_re, 14)));
        e_im[k] = sat16(y_im[k] - sat16(rnd(acc_im, 14)));
        z_re[k] = sat16(rnd(e_re[k] * longint'(v.settings.gain), 6));
        z_im[k] = sat16(rnd(e_im[k] * longint'(v.settings.gain), 6));
      end

      // transmit spread and probe
      chips = probe(fnum, s);
      for (int a = 0; a < 4; a++) begin
        acc_re = 0;
        acc_im = 0;
        for (int k = 0; k < 2; k++) begin
          word = weights[base + 4 + a];
          w_re = s16(word[32 * k +: 16]);
          w_im = s16(word[32 * k + 16 +: 16]);
          acc_re += w_re * z_re[k] - w_im * z_im[k];
          acc_im += w_re * z_im[k] + w_im * z_re[k];
        end
        q_re = chips[2 * a] ? -longint'(v.settings.level) : longint'(v.settings.level);
        q_im = chips[2 * a + 1] ? -longint'(v.settings.level) : longint'(v.settings.level);
        out[32 * a +: 16] = 16'(sat16(rnd(acc_re, 14) + q_re));
        out[32 * a + 16 +: 16] = 16'(sat16(rnd(acc_im, 14) + q_im));
      end

      for (int k = 0; k < 2; k++) begin
        last_y_re[k] = y_re[k];
        last_y_im[k] = y_im[k];
        last_e_re[k] = e_re[k];
        last_e_im[k] = e_im[k];
        last_z_re[k] = z_re[k];
        last_z_im[k] = z_im[k];
      end

      if (commit) begin
        // a frame start ends a frame cut short
        if (v.sof && frame_vectors > 0) end_frame();

        // LMS on the history before this vector's push
        if (v.settings.lms && !tx_down) begin
          for (int k = 0; k < 2; k++) begin
            for (int j = 0; j < 2; j++) begin
              for (int d = 0; d < 4; d++) begin
                tap = taps[2 * k + j][4 * s + d];
                h_re = s16(tap[15:0]);
                h_im = s16(tap[31:16]);
                c_re = e_re[k] * hist_re[s][j][d] + e_im[k] * hist_im[s][j][d];
                c_im = e_im[k] * hist_re[s][j][d] - e_re[k] * hist_im[s][j][d];
                h_re = sat16(h_re + rnd(c_re, 14 + int'(v.settings.lms_shift)));
                h_im = sat16(h_im + rnd(c_im, 14 + int'(v.settings.lms_shift)));
                taps[2 * k + j][4 * s + d] = {h_im[15:0], h_re[15:0]};
              end
            end
          end
        end

        // history push
        for (int j = 0; j < 2; j++) begin
          for (int d = 3; d > 0; d--) begin
            hist_re[s][j][d] = hist_re[s][j][d - 1];
            hist_im[s][j][d] = hist_im[s][j][d - 1];
          end
          hist_re[s][j][0] = tx_down ? 0 : z_re[j];
          hist_im[s][j][0] = tx_down ? 0 : z_im[j];
        end
        pushes[s]++;

        // leakage tracker
        if (v.settings.tracker && !tx_down) begin
          delayed_chips = probe((fnum - int'(v.settings.delay)) & 1023, s);
          for (int a = 0; a < 4; a++) begin
            for (int b = 0; b < 4; b++) begin
              longint u_re;
              longint u_im;
              u_re = delayed_chips[2 * b] ? -1 : 1;
              u_im = delayed_chips[2 * b + 1] ? -1 : 1;
              c_re = x_re[a] * u_re + x_im[a] * u_im;
              c_im = x_im[a] * u_re - x_re[a] * u_im;
              if (b < 2) word = leak0[4 * s + a];
              else word = leak1[4 * s + a];
              g_re = s16(word[32 * (b & 1) +: 16]);
              g_im = s16(word[32 * (b & 1) + 16 +: 16]);
              g_re = g_re + ((c_re - g_re) >>> int'(v.settings.track_shift));
              g_im = g_im + ((c_im - g_im) >>> int'(v.settings.track_shift));
              word[32 * (b & 1) +: 16] = g_re[15:0];
              word[32 * (b & 1) + 16 +: 16] = g_im[15:0];
              if (b < 2) leak0[4 * s + a] = word;
              else leak1[4 * s + a] = word;
            end
          end
          leak_level = 0;
          for (int a = 0; a < 4; a++) begin
            word = (a < 2) ? leak0[4 * s + a] : leak1[4 * s + a];
            leak_level += magnitude(s16(word[32 * (a & 1) +: 16])) + magnitude(s16(word[32 * (a & 1) + 16 +: 16]));
          end
        end

        // frame sums
        for (int k = 0; k < 2; k++) residual_sum += magnitude(e_re[k]) + magnitude(e_im[k]);
        leak_sum += leak_level;
        frame_vectors++;
        if (s == 63) end_frame();

        frame = fnum;
      end

      return out;
    endfunction

    // frame number of the next popped vector
    function int next_frame(logic sof);
      return sof ? ((frame + 1) & 1023) : frame;
    endfunction
  endclass

endpackage
