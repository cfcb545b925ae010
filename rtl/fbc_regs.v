// Register file and memory window decode on the core clock.
// A register access is answered in the cycle after the request. A memory
// window access goes out on the shared memory bus and waits for the owner's
// acknowledge. The first-word read of an eigenbasis opens a read of that
// subband, and a write-back of the same subband while it is open marks it torn.
module fbc_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output wire [7:0]  reg_status,
    output reg  [31:0] reg_rdata,
    output reg         refresh_enable,
    output reg         refresh_once,
    output reg         lms_enable,
    output reg         tracker_enable,
    output reg  [7:0]  probe_level,
    output reg  [3:0]  probe_delay,
    output reg  [3:0]  track_shift,
    output reg  [3:0]  lms_shift,
    output reg  [7:0]  relay_gain,
    output reg  [7:0]  gain_limit,
    input  wire        init_done,
    input  wire        refresh_busy,
    input  wire        parked,
    input  wire        rx_down,
    input  wire        tx_down,
    input  wire [15:0] tx_drops,
    input  wire [15:0] passes,
    input  wire [15:0] pass_cycles,
    input  wire        jac_wb,
    input  wire [5:0]  jac_wb_subband,
    output reg         mem_req,
    output reg         mem_write,
    output reg  [3:0]  mem_sel,
    output reg  [10:0] mem_addr,
    output reg  [63:0] mem_wdata,
    input  wire        mem_ack,
    input  wire [63:0] mem_rdata
);

    localparam [31:0] ID_VALUE = 32'h4642_4331;


    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] MEMORY = 2'd1;
    localparam [1:0] ACKED  = 2'd2;

    reg  [1:0]  state;
    reg         mem_half;
    reg  [31:0] held_half;
    reg         torn;
    reg         read_open;
    reg  [5:0]  read_subband;
    reg  [31:0] register_value;
    reg         register_mapped;
    wire [3:0]  sel;
    wire [10:0] word;
    wire        half;
    wire        is_register;
    wire        is_taps;
    wire        is_eig;
    wire        word_fits;
    wire        window_mapped;
    wire        opening_read;
    wire        torn_hit;

    // address fields
    assign sel = reg_addr[15:12];
    assign word = reg_addr[11:1];
    assign half = reg_addr[0];
    assign is_register = (sel == 4'd0);
    assign is_taps = (sel >= 4'd6) & (sel <= 4'd9);
    assign is_eig = (sel == 4'd3) | (sel == 4'd4);
    assign word_fits = ((sel >= 4'd3) & (sel <= 4'd5)) ? (word[10:9] == 2'b00) : (word[10:8] == 3'b000);
    assign window_mapped = (sel >= 4'd1) & (sel <= 4'd10) & word_fits;
    assign opening_read = is_eig & ~reg_write & (word[2:0] == 3'd0) & ~half;
    assign torn_hit = jac_wb & read_open & (jac_wb_subband == read_subband);

    // register read
    always @(*) begin
        register_mapped = 1'b1;
        case (reg_addr[11:0])
            12'h000: register_value = ID_VALUE;
            12'h001: register_value = {28'd0, tracker_enable, lms_enable, 1'b0, refresh_enable};
            12'h002: register_value = {26'd0, torn, tx_down, rx_down, parked, refresh_busy, init_done};
            12'h003: register_value = {24'd0, probe_level};
            12'h004: register_value = {28'd0, probe_delay};
            12'h005: register_value = {28'd0, track_shift};
            12'h006: register_value = {28'd0, lms_shift};
            12'h007: register_value = {24'd0, relay_gain};
            12'h008: register_value = {16'd0, tx_drops};
            12'h009: register_value = {16'd0, passes};
            12'h00A: register_value = {16'd0, pass_cycles};
            12'h00B: register_value = {24'd0, gain_limit};
            default: begin
                register_value = 32'd0;
                register_mapped = 1'b0;
            end
        endcase
    end

    // request decode
    wire idle_request;
    wire register_hit;
    wire config_write;
    wire half_load;
    wire half_skip;
    wire memory_start;
    wire memory_done;

    assign idle_request = (state == IDLE) & reg_req;
    assign register_hit = is_register & register_mapped;
    assign config_write = idle_request & register_hit & reg_write;
    assign half_load = idle_request & ~register_hit & window_mapped & reg_write & ~half & ~is_taps;
    assign half_skip = reg_write & half & is_taps;
    assign memory_start = idle_request & ~register_hit & window_mapped & ~half_load & ~half_skip;
    assign memory_done = (state == MEMORY) & mem_ack;

    // request handling
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            reg_ack <= 1'b0;
            mem_req <= 1'b0;
            mem_write <= 1'b0;
            refresh_once <= 1'b0;
        end else begin
            reg_ack <= 1'b0;
            refresh_once <= 1'b0;
            case (state)
                IDLE: begin
                    if (reg_req) begin
                        if (memory_start) begin
                            mem_req <= 1'b1;
                            mem_write <= reg_write;
                            state <= MEMORY;
                        end else begin
                            reg_ack <= 1'b1;
                            state <= ACKED;
                        end
                        if (config_write && (reg_addr[11:0] == 12'h001)) begin
                            refresh_once <= reg_wdata[1];
                        end
                    end
                end
                MEMORY: begin
                    if (mem_ack) begin
                        mem_req <= 1'b0;
                        mem_write <= 1'b0;
                        reg_ack <= 1'b1;
                        state <= ACKED;
                    end
                end
                default: begin
                    if (!reg_req) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // answer; the status is done (0x00) or unmapped (0x03)
    reg  unmapped;
    wire answer_clk;

    assign reg_status = {6'd0, unmapped, unmapped};

    fbc_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (idle_request | memory_done),
        .test_enable (test_enable),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n) begin
            unmapped <= 1'b0;
            reg_rdata <= 32'd0;
        end else if (state == MEMORY) begin
            reg_rdata <= mem_half ? mem_rdata[63:32] : mem_rdata[31:0];
        end else begin
            unmapped <= !register_hit && !window_mapped;
            reg_rdata <= (register_hit && !reg_write) ? register_value : 32'd0;
        end
    end

    // memory request fields and the held low half of a write
    wire memory_clk;
    wire half_clk;

    fbc_clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (memory_start),
        .test_enable (test_enable),
        .gated_clk   (memory_clk)
    );

    always @(posedge memory_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_sel <= 4'd0;
            mem_addr <= 11'd0;
            mem_wdata <= 64'd0;
            mem_half <= 1'b0;
        end else begin
            mem_sel <= sel;
            mem_addr <= word;
            mem_wdata <= half ? {reg_wdata, held_half} : {32'd0, reg_wdata};
            mem_half <= half;
        end
    end

    fbc_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (half_load || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (half_clk)
    );

    always @(posedge half_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_half <= 32'd0;
        end else begin
            held_half <= reg_wdata;
        end
    end

    // Settings, each word on its own gated clock. These gates and the one of
    // the held half also open during reset, so that the registers clear like
    // ungated ones when reset is low from power-up and has no falling edge.
    wire enables_clk;
    wire probe_level_clk;
    wire probe_delay_clk;
    wire track_shift_clk;
    wire lms_shift_clk;
    wire relay_gain_clk;
    wire gain_limit_clk;

    fbc_clock_gate u_enables_gate (
        .clk         (clk),
        .enable      ((config_write && (reg_addr[11:0] == 12'h001)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (enables_clk)
    );

    always @(posedge enables_clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_enable <= 1'b1;
            lms_enable <= 1'b1;
            tracker_enable <= 1'b1;
        end else begin
            refresh_enable <= reg_wdata[0];
            lms_enable <= reg_wdata[2];
            tracker_enable <= reg_wdata[3];
        end
    end

    fbc_clock_gate u_probe_level_gate (
        .clk         (clk),
        .enable      ((config_write && (reg_addr[11:0] == 12'h003)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (probe_level_clk)
    );

    always @(posedge probe_level_clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_level <= 8'd8;
        end else begin
            probe_level <= reg_wdata[7:0];
        end
    end

    fbc_clock_gate u_probe_delay_gate (
        .clk         (clk),
        .enable      ((config_write && (reg_addr[11:0] == 12'h004)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (probe_delay_clk)
    );

    always @(posedge probe_delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_delay <= 4'd2;
        end else begin
            probe_delay <= reg_wdata[3:0];
        end
    end

    fbc_clock_gate u_track_shift_gate (
        .clk         (clk),
        .enable      ((config_write && (reg_addr[11:0] == 12'h005)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (track_shift_clk)
    );

    always @(posedge track_shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            track_shift <= 4'd6;
        end else begin
            track_shift <= reg_wdata[3:0];
        end
    end

    fbc_clock_gate u_lms_shift_gate (
        .clk         (clk),
        .enable      ((config_write && (reg_addr[11:0] == 12'h006)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (lms_shift_clk)
    );

    always @(posedge lms_shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            lms_shift <= 4'd8;
        end else begin
            lms_shift <= reg_wdata[3:0];
        end
    end

    fbc_clock_gate u_relay_gain_gate (
        .clk         (clk),
        .enable      ((config_write && (reg_addr[11:0] == 12'h007)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (relay_gain_clk)
    );

    always @(posedge relay_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            relay_gain <= 8'd64;
        end else begin
            relay_gain <= reg_wdata[7:0];
        end
    end

    fbc_clock_gate u_gain_limit_gate (
        .clk         (clk),
        .enable      ((config_write && (reg_addr[11:0] == 12'h00B)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (gain_limit_clk)
    );

    always @(posedge gain_limit_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_limit <= 8'd200;
        end else begin
            gain_limit <= reg_wdata[7:0];
        end
    end

    // eigenbasis read consistency
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            torn <= 1'b0;
            read_open <= 1'b0;
            read_subband <= 6'd0;
        end else if (state == IDLE && reg_req && window_mapped && opening_read) begin
            torn <= jac_wb & (jac_wb_subband == word[8:3]);
            read_open <= 1'b1;
            read_subband <= word[8:3];
        end else if (torn_hit) begin
            torn <= 1'b1;
        end
    end

endmodule
