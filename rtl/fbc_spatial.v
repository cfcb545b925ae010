// Receive combine and transmit spread around the weight memory.
// The unit holds the received vector, feeds weights and samples or relayed
// streams to the lanes, rounds the combined streams y and the spread outputs t,
// and adds the probe chip to t. It owns the weight memory: after reset it
// writes columns 0 and 1 of the identity for both sides, then serves the
// datapath's reads, the refresh engine's eight-word writes in the window the
// scheduler offers, and register-port access (memory select 5).
module fbc_spatial #(
    parameter integer LANES = 2
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_enable,
    output reg                  init_done,

    // weight memory
    output reg                  weights_enable,
    output reg                  weights_write,
    output reg  [8:0]           weights_addr,
    output reg  [63:0]          weights_wdata,
    input  wire [63:0]          weights_rdata,

    // received vector
    input  wire                 pop,
    input  wire [111:0]         rxf_data,
    output wire [111:0]         x,

    // schedule
    input  wire                 wt_read,
    input  wire [2:0]           wt_word,
    input  wire [5:0]           wt_subband,
    input  wire                 sp_op_transmit,
    input  wire [1:0]           sp_op_antenna,
    // lane 2 controls and accumulator 1 are used at three lanes only
    // verilator lint_off UNUSEDSIGNAL
    input  wire                 sp_op_k,
    input  wire                 sp_op_delay,
    // verilator lint_on UNUSEDSIGNAL
    input  wire                 y_capture,
    input  wire                 t_sum,
    input  wire [1:0]           t_antenna,
    input  wire [7:0]           t_probe,
    input  wire                 copy,
    input  wire                 wt_go,
    input  wire                 bus_wt_go,
    input  wire [7:0]           probe_level,

    // lanes, of which each configuration reads only its own
    // verilator lint_off UNUSEDSIGNAL
    input  wire [36*LANES-1:0]  acc0_re,
    input  wire [36*LANES-1:0]  acc0_im,
    input  wire [36*LANES-1:0]  acc1_re,
    input  wire [36*LANES-1:0]  acc1_im,
    // verilator lint_on UNUSEDSIGNAL
    output wire [32*LANES-1:0]  spatial_a,
    output wire [32*LANES-1:0]  spatial_b,

    // streams
    output reg  [63:0]          y,
    input  wire [63:0]          z,
    output reg  [63:0]          z_tx,
    output wire [127:0]         txf_data,

    // refresh engine weight write
    input  wire                 jac_wt_req,
    input  wire [5:0]           jac_wt_subband,
    input  wire                 jac_wt_clear_taps,
    output reg                  wt_jac_grant,
    input  wire                 jac_wt_valid,
    input  wire [63:0]          jac_wt_data,
    output reg                  clear_request,
    output wire [5:0]           clear_subband,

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

    // rounding drops the low bits
    // verilator lint_off UNUSEDSIGNAL
    function [15:0] round_sat14;
        input [32:0] value;
        reg   [32:0] rounded;
        begin
            rounded = value + 33'd8192;
            if (!rounded[32] && (rounded[31:29] != 3'd0)) begin
                round_sat14 = 16'h7FFF;
            end else if (rounded[32] && (rounded[31:29] != 3'h7)) begin
                round_sat14 = 16'h8000;
            end else begin
                round_sat14 = rounded[29:14];
            end
        end
    endfunction

    function [15:0] sat_shift14;
        input [33:0] value;
        begin
            if (!value[33] && (value[32:29] != 4'd0)) begin
                sat_shift14 = 16'h7FFF;
            end else if (value[33] && (value[32:29] != 4'hF)) begin
                sat_shift14 = 16'h8000;
            end else begin
                sat_shift14 = value[29:14];
            end
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    // memory capture, no logic ahead of it
    reg [63:0] wt_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wt_capture <= 64'd0;
        end else begin
            wt_capture <= weights_rdata;
        end
    end

    // received vector
    reg  [111:0] x_reg;
    wire         x_clk;

    fbc_clock_gate u_x_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (test_enable),
        .gated_clk   (x_clk)
    );

    always @(posedge x_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_reg <= 112'd0;
        end else begin
            x_reg <= rxf_data;
        end
    end

    assign x = x_reg;

    wire [31:0] x_antenna;
    wire [27:0] x_raw;

    assign x_raw = x_reg[28*sp_op_antenna +: 28];
    assign x_antenna = {{2{x_raw[27]}}, x_raw[27:14], {2{x_raw[13]}}, x_raw[13:0]};

    // lane operands
    genvar lane;

    generate
        if (LANES == 2) begin : g_two
            for (lane = 0; lane < 2; lane = lane + 1) begin : g_operand
                assign spatial_a[32*lane +: 32] = sp_op_transmit ? z_tx[32*lane +: 32] : x_antenna;
                assign spatial_b[32*lane +: 32] = wt_capture[32*lane +: 32];
            end
        end else begin : g_three
            // lane 2 reuses each weight word on two cycles, so it also reads a one-cycle delayed copy
            reg [31:0] wt_delay;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wt_delay <= 32'd0;
                end else begin
                    wt_delay <= wt_capture[63:32];
                end
            end

            assign spatial_a[63:0] = 64'd0;
            assign spatial_b[63:0] = 64'd0;
            assign spatial_a[95:64] = sp_op_transmit ? (sp_op_k ? z_tx[63:32] : z_tx[31:0]) : x_antenna;
            assign spatial_b[95:64] = sp_op_delay ? wt_delay : wt_capture[31:0];
        end
    endgenerate

    // combined streams y; a sum of four products with 14-bit samples is at most
    // 2^31 in magnitude, so 33 bits of the accumulator carry it whole
    wire [32:0] y0_re;
    wire [32:0] y0_im;
    wire [32:0] y1_re;
    wire [32:0] y1_im;

    generate
        if (LANES == 2) begin : g_y_two
            assign y0_re = acc0_re[32:0];
            assign y0_im = acc0_im[32:0];
            assign y1_re = acc0_re[68:36];
            assign y1_im = acc0_im[68:36];
        end else begin : g_y_three
            assign y0_re = acc0_re[104:72];
            assign y0_im = acc0_im[104:72];
            assign y1_re = acc1_re[104:72];
            assign y1_im = acc1_im[104:72];
        end
    endgenerate

    wire y_clk;

    fbc_clock_gate u_y_gate (
        .clk         (clk),
        .enable      (y_capture),
        .test_enable (test_enable),
        .gated_clk   (y_clk)
    );

    always @(posedge y_clk or negedge rst_n) begin
        if (!rst_n) begin
            y <= 64'd0;
        end else begin
            y[15:0] <= round_sat14(y0_re);
            y[31:16] <= round_sat14(y0_im);
            y[47:32] <= round_sat14(y1_re);
            y[63:48] <= round_sat14(y1_im);
        end
    end

    // relayed streams for the spread and the history
    wire z_clk;

    fbc_clock_gate u_z_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (test_enable),
        .gated_clk   (z_clk)
    );

    always @(posedge z_clk or negedge rst_n) begin
        if (!rst_n) begin
            z_tx <= 64'd0;
        end else begin
            z_tx <= z;
        end
    end

    // spread sum with rounding and probe, saturated as it is taken; a spread
    // sum of two products stays below 2^32 in magnitude
    wire [32:0] spread_re;
    wire [32:0] spread_im;

    generate
        if (LANES == 2) begin : g_t_two
            assign spread_re = acc0_re[32:0] + acc0_re[68:36];
            assign spread_im = acc0_im[32:0] + acc0_im[68:36];
        end else begin : g_t_three
            assign spread_re = acc0_re[104:72];
            assign spread_im = acc0_im[104:72];
        end
    endgenerate

    wire [8:0]  level;
    wire [22:0] probe_re;
    wire [22:0] probe_im;
    wire [33:0] sum_re;
    wire [33:0] sum_im;
    wire [31:0] t_next;

    assign level = {1'b0, probe_level};
    assign probe_re = t_probe[2*t_antenna] ? {-level, 14'd0} : {level, 14'd0};
    assign probe_im = t_probe[2*t_antenna+1] ? {-level, 14'd0} : {level, 14'd0};
    assign sum_re = {spread_re[32], spread_re} + {{11{probe_re[22]}}, probe_re} + 34'd8192;
    assign sum_im = {spread_im[32], spread_im} + {{11{probe_im[22]}}, probe_im} + 34'd8192;
    assign t_next = {sat_shift14(sum_im), sat_shift14(sum_re)};

    genvar b;

    generate
        if (LANES == 2) begin : g_out_shift
            reg  [31:0] t_out [0:3];
            wire        t_clk;
            integer     a;

            // The four antennas come on consecutive cycles, so they shift in
            // and stand in antenna order until the next vector's first.
            fbc_clock_gate u_t_gate (
                .clk         (clk),
                .enable      (t_sum),
                .test_enable (test_enable),
                .gated_clk   (t_clk)
            );

            always @(posedge t_clk or negedge rst_n) begin
                if (!rst_n) begin
                    for (a = 0; a < 4; a = a + 1) begin
                        t_out[a] <= 32'd0;
                    end
                end else begin
                    for (a = 0; a < 3; a = a + 1) begin
                        t_out[a] <= t_out[a+1];
                    end
                    t_out[3] <= t_next;
                end
            end

            assign txf_data = {t_out[3], t_out[2], t_out[1], t_out[0]};
        end else begin : g_out_select
            for (b = 0; b < 4; b = b + 1) begin : g_antenna
                reg  [31:0] t_out;
                wire        t_clk;

                fbc_clock_gate u_t_gate (
                    .clk         (clk),
                    .enable      (t_sum && (t_antenna == b)),
                    .test_enable (test_enable),
                    .gated_clk   (t_clk)
                );

                always @(posedge t_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        t_out <= 32'd0;
                    end else begin
                        t_out <= t_next;
                    end
                end

                assign txf_data[32*b +: 32] = t_out;
            end
        end
    endgenerate

    // initialisation: columns 0 and 1 of the identity on both sides
    reg  [9:0] init_count;
    wire [63:0] init_word;

    assign init_word = (init_count[1:0] == 2'd0) ? 64'h0000_0000_0000_4000 :
                       (init_count[1:0] == 2'd1) ? 64'h0000_4000_0000_0000 : 64'd0;

    // refresh engine write window
    reg       write_active;
    reg [2:0] write_word;
    reg [5:0] write_subband;

    wire subband_clk;

    fbc_clock_gate u_subband_gate (
        .clk         (clk),
        .enable      (wt_jac_grant),
        .test_enable (test_enable),
        .gated_clk   (subband_clk)
    );

    always @(posedge subband_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_subband <= 6'd0;
        end else begin
            write_subband <= jac_wt_subband;
        end
    end

    assign clear_subband = write_subband;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wt_jac_grant <= 1'b0;
            write_active <= 1'b0;
            write_word <= 3'd0;
            clear_request <= 1'b0;
        end else begin
            wt_jac_grant <= wt_go && jac_wt_req && init_done && !write_active && !wt_jac_grant;
            clear_request <= 1'b0;
            if (wt_jac_grant) begin
                write_active <= 1'b1;
                write_word <= 3'd0;
                clear_request <= jac_wt_clear_taps;
            end else if (write_active && jac_wt_valid) begin
                write_word <= write_word + 3'd1;
                if (write_word == 3'd7) begin
                    write_active <= 1'b0;
                end
            end
        end
    end

    // memory port
    wire bus_start;
    reg  bus_issued;
    reg  bus_read_wait;
    reg  bus_read_ack;

    assign bus_start = bus_wt_go && mem_req && (mem_sel == 4'd5) && init_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count <= 10'd0;
            init_done <= 1'b0;
            weights_enable <= 1'b0;
            weights_write <= 1'b0;
            weights_addr <= 9'd0;
            weights_wdata <= 64'd0;
        end else if (!init_done) begin
            weights_enable <= !init_count[9];
            weights_write <= 1'b1;
            weights_addr <= init_count[8:0];
            weights_wdata <= init_word;
            init_count <= init_count + 10'd1;
            init_done <= init_count[9];
        end else if (write_active && jac_wt_valid) begin
            weights_enable <= 1'b1;
            weights_write <= 1'b1;
            weights_addr <= {write_subband, write_word};
            weights_wdata <= jac_wt_data;
        end else if (wt_read) begin
            weights_enable <= 1'b1;
            weights_write <= 1'b0;
            weights_addr <= {wt_subband, wt_word};
            weights_wdata <= mem_wdata;
        end else if (bus_start) begin
            weights_enable <= 1'b1;
            weights_write <= mem_write;
            weights_addr <= mem_addr[8:0];
            weights_wdata <= mem_wdata;
        end else begin
            weights_enable <= 1'b0;
            weights_write <= 1'b0;
            weights_addr <= mem_addr[8:0];
            weights_wdata <= mem_wdata;
        end
    end

    // register-port answer: writes at once, reads when the word is captured
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_issued <= 1'b0;
            bus_read_wait <= 1'b0;
            bus_read_ack <= 1'b0;
            mem_ack <= 1'b0;
        end else begin
            bus_issued <= bus_start && !mem_write;
            bus_read_wait <= bus_issued;
            bus_read_ack <= bus_read_wait;
            mem_ack <= (bus_start && mem_write) || bus_read_wait;
        end
    end

    assign mem_rdata = bus_read_ack ? wt_capture : 64'd0;

endmodule
