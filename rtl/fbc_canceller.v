// Residual canceller: 2x2 paths of 4-tap FIR over the relayed-stream history,
// and the LMS update of those taps.
// The unit feeds taps and history to lanes 0 and 1, rounds the FIR sums into
// the residual estimate r, forms e = y - r, and rounds and saturates each LMS
// product into a tap write-back. It owns the four tap memories (port A reads,
// port B writes) and the history memory with its per-subband write pointer,
// clears a subband's taps when a weight write asks for it, and answers
// register-port access to memory selects 6 to 10.
module fbc_canceller #(
    parameter integer LANES = 2
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_enable,
    output reg                  init_done,

    // tap memories
    output wire                 taps0_read_enable,
    output wire [7:0]           taps0_read_addr,
    input  wire [31:0]          taps0_rdata,
    output wire                 taps0_write_enable,
    output wire [7:0]           taps0_write_addr,
    output wire [31:0]          taps0_wdata,
    output wire                 taps1_read_enable,
    output wire [7:0]           taps1_read_addr,
    input  wire [31:0]          taps1_rdata,
    output wire                 taps1_write_enable,
    output wire [7:0]           taps1_write_addr,
    output wire [31:0]          taps1_wdata,
    output wire                 taps2_read_enable,
    output wire [7:0]           taps2_read_addr,
    input  wire [31:0]          taps2_rdata,
    output wire                 taps2_write_enable,
    output wire [7:0]           taps2_write_addr,
    output wire [31:0]          taps2_wdata,
    output wire                 taps3_read_enable,
    output wire [7:0]           taps3_read_addr,
    input  wire [31:0]          taps3_rdata,
    output wire                 taps3_write_enable,
    output wire [7:0]           taps3_write_addr,
    output wire [31:0]          taps3_wdata,

    // history memory
    output reg                  history_enable,
    output reg                  history_write,
    output reg  [7:0]           history_addr,
    output reg  [63:0]          history_wdata,
    input  wire [63:0]          history_rdata,

    // schedule
    input  wire                 cn_op_lms,
    input  wire                 cn_op_j,
    input  wire                 hist_read,
    input  wire [1:0]           hist_d,
    input  wire                 hist_push,
    input  wire                 hist_zero,
    input  wire [5:0]           hist_subband,
    input  wire [1:0]           tap_read,
    input  wire [11:0]          tap_subband,
    input  wire [3:0]           tap_d,
    input  wire                 f_capture,
    input  wire                 copy,
    input  wire                 lms_update,
    input  wire                 lms_j,
    input  wire [1:0]           lms_d,
    input  wire [5:0]           lms_subband,
    input  wire                 lms_write,
    input  wire                 clear_go,
    input  wire [1:0]           clear_d,
    input  wire                 bus_hist_go,
    input  wire                 bus_tapa_go,
    input  wire                 bus_tapb_go,
    input  wire [3:0]           lms_shift,

    // lanes
    // lane 2, present at three lanes, never serves the canceller
    // verilator lint_off UNUSEDSIGNAL
    input  wire [36*LANES-1:0]  acc0_re,
    input  wire [36*LANES-1:0]  acc0_im,
    // verilator lint_on UNUSEDSIGNAL
    output wire [32*LANES-1:0]  canceller_a,
    output wire [32*LANES-1:0]  canceller_b,

    // streams
    input  wire [63:0]          y,
    input  wire [63:0]          z_tx,
    output reg  [63:0]          e,

    // tap clearing from the weight arbiter
    input  wire                 clear_request,
    input  wire [5:0]           clear_subband,

    // register-port memory access
    input  wire                 mem_req,
    input  wire                 mem_write,
    input  wire [3:0]           mem_sel,
    // the word index is wider than this unit's memories
    // verilator lint_off UNUSEDSIGNAL
    input  wire [10:0]          mem_addr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [63:0]          mem_wdata,
    output reg                  mem_ack,
    output wire [63:0]          mem_rdata
);

    integer p;
    integer s;

    // rounding drops the low bits
    // verilator lint_off UNUSEDSIGNAL
    function [15:0] round_sat14;
        input [35:0] value;
        reg   [35:0] rounded;
        begin
            rounded = value + 36'd8192;
            if (!rounded[35] && (rounded[34:29] != 6'd0)) begin
                round_sat14 = 16'h7FFF;
            end else if (rounded[35] && (rounded[34:29] != 6'h3F)) begin
                round_sat14 = 16'h8000;
            end else begin
                round_sat14 = rounded[29:14];
            end
        end
    endfunction

    function [15:0] sat_difference;
        input [15:0] minuend;
        input [15:0] subtrahend;
        reg   [16:0] difference;
        begin
            difference = {minuend[15], minuend} - {subtrahend[15], subtrahend};
            if (difference[16] != difference[15]) begin
                sat_difference = difference[16] ? 16'h8000 : 16'h7FFF;
            end else begin
                sat_difference = difference[15:0];
            end
        end
    endfunction

    // h' = sat16((2h + w + 1) >>> 1), with w = product >>> (13 + m)
    function [15:0] tap_update;
        input [15:0] tap;
        input [19:0] step;
        reg   [21:0] total;
        begin
            total = {{5{tap[15]}}, tap, 1'b0} + {{2{step[19]}}, step} + 22'd1;
            if (!total[21] && (total[20:16] != 5'd0)) begin
                tap_update = 16'h7FFF;
            end else if (total[21] && (total[20:16] != 5'h1F)) begin
                tap_update = 16'h8000;
            end else begin
                tap_update = total[16:1];
            end
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    // memory captures, no logic ahead of them
    reg [63:0] hist_capture;
    reg [31:0] hist_delay;
    reg [31:0] tap_capture [0:3];
    wire [31:0] taps_rdata [0:3];

    assign taps_rdata[0] = taps0_rdata;
    assign taps_rdata[1] = taps1_rdata;
    assign taps_rdata[2] = taps2_rdata;
    assign taps_rdata[3] = taps3_rdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_capture <= 64'd0;
            hist_delay <= 32'd0;
            for (p = 0; p < 4; p = p + 1) begin
                tap_capture[p] <= 32'd0;
            end
        end else begin
            hist_capture <= history_rdata;
            hist_delay <= hist_capture[63:32];
            for (p = 0; p < 4; p = p + 1) begin
                tap_capture[p] <= taps_rdata[p];
            end
        end
    end

    // Lane operands: FIR a = h[k][j], b = zh_j; LMS a = e_k, b = zh_j
    // (conjugated in the lane). The lanes' products are exact, so the FIR
    // takes the tap as a and the history always enters as b.
    reg  [63:0] e_lms;
    wire [31:0] history_operand;

    assign history_operand = cn_op_j ? hist_delay : hist_capture[31:0];

    assign canceller_a[31:0] = cn_op_lms ? e_lms[31:0] : tap_capture[{1'b0, cn_op_j}];
    assign canceller_a[63:32] = cn_op_lms ? e_lms[63:32] : tap_capture[{1'b1, cn_op_j}];
    assign canceller_b[31:0] = history_operand;
    assign canceller_b[63:32] = history_operand;

    generate
        if (LANES == 3) begin : g_third
            assign canceller_a[95:64] = 32'd0;
            assign canceller_b[95:64] = 32'd0;
        end
    endgenerate

    // residual and error; at two lanes y is ready before the FIR sum, so e is
    // formed straight from the sum, while at three lanes both arrive together
    wire [63:0] r;
    wire [63:0] residual;
    wire        e_load;

    assign r[15:0] = round_sat14(acc0_re[35:0]);
    assign r[31:16] = round_sat14(acc0_im[35:0]);
    assign r[47:32] = round_sat14(acc0_re[71:36]);
    assign r[63:48] = round_sat14(acc0_im[71:36]);

    generate
        if (LANES == 3) begin : g_r_held
            reg  [63:0] r_held;
            reg         e_pending;
            wire        r_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    e_pending <= 1'b0;
                end else begin
                    e_pending <= f_capture;
                end
            end

            fbc_clock_gate u_r_gate (
                .clk         (clk),
                .enable      (f_capture),
                .test_enable (test_enable),
                .gated_clk   (r_clk)
            );

            always @(posedge r_clk or negedge rst_n) begin
                if (!rst_n) begin
                    r_held <= 64'd0;
                end else begin
                    r_held <= r;
                end
            end

            assign residual = r_held;
            assign e_load = e_pending;
        end else begin : g_r_direct
            assign residual = r;
            assign e_load = f_capture;
        end
    endgenerate

    wire e_clk;
    wire e_lms_clk;

    fbc_clock_gate u_e_gate (
        .clk         (clk),
        .enable      (e_load),
        .test_enable (test_enable),
        .gated_clk   (e_clk)
    );

    always @(posedge e_clk or negedge rst_n) begin
        if (!rst_n) begin
            e <= 64'd0;
        end else begin
            e[15:0] <= sat_difference(y[15:0], residual[15:0]);
            e[31:16] <= sat_difference(y[31:16], residual[31:16]);
            e[47:32] <= sat_difference(y[47:32], residual[47:32]);
            e[63:48] <= sat_difference(y[63:48], residual[63:48]);
        end
    end

    fbc_clock_gate u_e_lms_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (test_enable),
        .gated_clk   (e_lms_clk)
    );

    always @(posedge e_lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            e_lms <= 64'd0;
        end else begin
            e_lms <= e;
        end
    end

    // LMS update: shift, then add to the tap and saturate into the port register.
    // An LMS sum is a single product, below 2^31 in magnitude, so the low 32
    // bits of the accumulator carry it whole. The shift is at least 13, so
    // only bits 31 to 13 enter a shifter by LMS_SHIFT.
    wire [18:0] product0_re;
    wire [18:0] product0_im;
    wire [18:0] product1_re;
    wire [18:0] product1_im;

    assign product0_re = acc0_re[31:13];
    assign product0_im = acc0_im[31:13];
    assign product1_re = acc0_re[67:49];
    assign product1_im = acc0_im[67:49];

    reg        u1_valid;
    reg        u1_write;
    reg        u1_j;
    reg [1:0]  u1_d;
    reg [5:0]  u1_subband;
    reg [19:0] u1_step [0:3];

    wire [19:0] shifted0_re;
    wire [19:0] shifted0_im;
    wire [19:0] shifted1_re;
    wire [19:0] shifted1_im;

    assign shifted0_re = $signed({product0_re[18], product0_re}) >>> lms_shift;
    assign shifted0_im = $signed({product0_im[18], product0_im}) >>> lms_shift;
    assign shifted1_re = $signed({product1_re[18], product1_re}) >>> lms_shift;
    assign shifted1_im = $signed({product1_im[18], product1_im}) >>> lms_shift;

    // taps of the pair being updated: lane 0 writes tap j, lane 1 tap 2 + j
    wire [31:0] old0;
    wire [31:0] old1;
    wire [31:0] new0;
    wire [31:0] new1;
    wire        update_write;

    assign old0 = tap_capture[{1'b0, u1_j}];
    assign old1 = tap_capture[{1'b1, u1_j}];
    assign new0 = {tap_update(old0[31:16], u1_step[1]), tap_update(old0[15:0], u1_step[0])};
    assign new1 = {tap_update(old1[31:16], u1_step[3]), tap_update(old1[15:0], u1_step[2])};
    assign update_write = u1_valid && u1_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u1_valid <= 1'b0;
            u1_write <= 1'b0;
            u1_j <= 1'b0;
            u1_d <= 2'd0;
            u1_subband <= 6'd0;
            for (p = 0; p < 4; p = p + 1) begin
                u1_step[p] <= 20'd0;
            end
        end else begin
            u1_valid <= lms_update;
            u1_write <= lms_write;
            u1_j <= lms_j;
            u1_d <= lms_d;
            u1_subband <= lms_subband;
            u1_step[0] <= shifted0_re;
            u1_step[1] <= shifted0_im;
            u1_step[2] <= shifted1_re;
            u1_step[3] <= shifted1_im;
        end
    end

    // tap clearing requested with a weight write
    reg       clear_pending;
    reg [5:0] clear_target;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b0;
            clear_target <= 6'd0;
        end else if (clear_request) begin
            clear_pending <= 1'b1;
            clear_target <= clear_subband;
        end else if (clear_pending && clear_go && (clear_d == 2'd3)) begin
            clear_pending <= 1'b0;
        end
    end

    // initialisation counter
    reg [8:0] init_count;

    // register-port requests
    wire bus_taps;
    wire bus_tap_read;
    wire bus_tap_write;
    wire bus_hist;
    wire [1:0] bus_path;

    assign bus_taps = mem_req && (mem_sel >= 4'd6) && (mem_sel <= 4'd9) && init_done;
    assign bus_tap_read = bus_taps && !mem_write && bus_tapa_go;
    assign bus_tap_write = bus_taps && mem_write && bus_tapb_go;
    assign bus_hist = mem_req && (mem_sel == 4'd10) && init_done && bus_hist_go;
    assign bus_path = mem_sel[1:0] - 2'd2;

    // tap memory ports; memories j and 2+j are read at one address, every
    // write lands at one address, and each lane's pair shares its write data
    reg        read_enable [0:3];
    reg [7:0]  read_addr [0:1];
    reg        write_enable [0:3];
    reg [7:0]  write_addr;
    reg [31:0] write_data [0:1];
    wire       clear_write;

    assign clear_write = clear_pending && clear_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (p = 0; p < 4; p = p + 1) begin
                read_enable[p] <= 1'b0;
                write_enable[p] <= 1'b0;
            end
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                read_enable[p] <= tap_read[p % 2] || (bus_tap_read && (bus_path == p[1:0]));
                if (!init_done) begin
                    write_enable[p] <= !init_count[8];
                end else if (update_write && (p[0] == u1_j)) begin
                    write_enable[p] <= 1'b1;
                end else if (clear_write) begin
                    write_enable[p] <= 1'b1;
                end else begin
                    write_enable[p] <= bus_tap_write && (bus_path == p[1:0]);
                end
            end
        end
    end

    // port A
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_addr[0] <= 8'd0;
            read_addr[1] <= 8'd0;
        end else begin
            read_addr[0] <= tap_read[0] ? {tap_subband[5:0], tap_d[1:0]} : mem_addr[7:0];
            read_addr[1] <= tap_read[1] ? {tap_subband[11:6], tap_d[3:2]} : mem_addr[7:0];
        end
    end

    // Port B. The schedule keeps LMS write-backs, tap clearing and register
    // writes in separate slots, so one address and one word per lane serve all
    // four memories.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 8'd0;
            write_data[0] <= 32'd0;
            write_data[1] <= 32'd0;
        end else if (!init_done) begin
            write_addr <= init_count[7:0];
            write_data[0] <= 32'd0;
            write_data[1] <= 32'd0;
        end else if (update_write) begin
            write_addr <= {u1_subband, u1_d};
            write_data[0] <= new0;
            write_data[1] <= new1;
        end else if (clear_write) begin
            write_addr <= {clear_target, clear_d};
            write_data[0] <= 32'd0;
            write_data[1] <= 32'd0;
        end else begin
            write_addr <= mem_addr[7:0];
            write_data[0] <= mem_wdata[31:0];
            write_data[1] <= mem_wdata[31:0];
        end
    end

    assign taps0_read_enable = read_enable[0];
    assign taps0_read_addr = read_addr[0];
    assign taps0_write_enable = write_enable[0];
    assign taps0_write_addr = write_addr;
    assign taps0_wdata = write_data[0];
    assign taps1_read_enable = read_enable[1];
    assign taps1_read_addr = read_addr[1];
    assign taps1_write_enable = write_enable[1];
    assign taps1_write_addr = write_addr;
    assign taps1_wdata = write_data[0];
    assign taps2_read_enable = read_enable[2];
    assign taps2_read_addr = read_addr[0];
    assign taps2_write_enable = write_enable[2];
    assign taps2_write_addr = write_addr;
    assign taps2_wdata = write_data[1];
    assign taps3_read_enable = read_enable[3];
    assign taps3_read_addr = read_addr[1];
    assign taps3_write_enable = write_enable[3];
    assign taps3_write_addr = write_addr;
    assign taps3_wdata = write_data[1];

    // history pointers and port
    reg  [1:0] pointer [0:63];
    wire [1:0] current;

    assign current = pointer[hist_subband];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (s = 0; s < 64; s = s + 1) begin
                pointer[s] <= 2'd0;
            end
        end else begin
            for (s = 0; s < 64; s = s + 1) begin
                if (hist_push && (hist_subband == s[5:0])) begin
                    pointer[s] <= pointer[s] + 2'd1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count <= 9'd0;
            init_done <= 1'b0;
            history_enable <= 1'b0;
            history_write <= 1'b0;
            history_addr <= 8'd0;
            history_wdata <= 64'd0;
        end else if (!init_done) begin
            history_enable <= !init_count[8];
            history_write <= 1'b1;
            history_addr <= init_count[7:0];
            history_wdata <= 64'd0;
            init_count <= init_count + 9'd1;
            init_done <= init_count[8];
        end else if (hist_read) begin
            history_enable <= 1'b1;
            history_write <= 1'b0;
            history_addr <= {hist_subband, current - 2'd1 - hist_d};
            history_wdata <= mem_wdata;
        end else if (hist_push) begin
            history_enable <= 1'b1;
            history_write <= 1'b1;
            history_addr <= {hist_subband, current};
            history_wdata <= hist_zero ? 64'd0 : z_tx;
        end else if (bus_hist) begin
            history_enable <= 1'b1;
            history_write <= mem_write;
            history_addr <= mem_addr[7:0];
            history_wdata <= mem_wdata;
        end else begin
            history_enable <= 1'b0;
            history_write <= 1'b0;
            history_addr <= mem_addr[7:0];
            history_wdata <= mem_wdata;
        end
    end

    // register-port answer
    wire       bus_start;
    wire       bus_read_start;
    reg        bus_issued;
    reg        bus_read_wait;
    reg        bus_read_ack;
    reg        bus_from_hist;
    reg [1:0]  bus_read_path;

    assign bus_start = bus_tap_read || bus_tap_write || bus_hist;
    assign bus_read_start = bus_tap_read || (bus_hist && !mem_write);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_issued <= 1'b0;
            bus_read_wait <= 1'b0;
            bus_read_ack <= 1'b0;
            bus_from_hist <= 1'b0;
            bus_read_path <= 2'd0;
            mem_ack <= 1'b0;
        end else begin
            bus_issued <= bus_read_start;
            bus_read_wait <= bus_issued;
            bus_read_ack <= bus_read_wait;
            mem_ack <= (bus_start && mem_write) || bus_read_wait;
            if (bus_read_start) begin
                bus_from_hist <= bus_hist;
                bus_read_path <= bus_path;
            end
        end
    end

    assign mem_rdata = !bus_read_ack ? 64'd0 : bus_from_hist ? hist_capture : {32'd0, tap_capture[bus_read_path]};

endmodule
