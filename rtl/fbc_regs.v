// Register file and memory window decode on the core clock.
// A register access is answered in the cycle after the request. A memory
// window access goes out on the shared memory bus and waits for the owner's
// acknowledge. The first-word read of an eigenbasis opens a read of that
// subband, and a write-back of the same subband while it is open marks it torn.
module fbc_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [7:0]  reg_status,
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

    localparam [7:0] DONE     = 8'h00;
    localparam [7:0] UNMAPPED = 8'h03;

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

    // request handling
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            reg_ack <= 1'b0;
            reg_status <= DONE;
            reg_rdata <= 32'd0;
            mem_req <= 1'b0;
            mem_write <= 1'b0;
            mem_sel <= 4'd0;
            mem_addr <= 11'd0;
            mem_wdata <= 64'd0;
            mem_half <= 1'b0;
            held_half <= 32'd0;
            refresh_enable <= 1'b1;
            refresh_once <= 1'b0;
            lms_enable <= 1'b1;
            tracker_enable <= 1'b1;
            probe_level <= 8'd8;
            probe_delay <= 4'd2;
            track_shift <= 4'd6;
            lms_shift <= 4'd8;
            relay_gain <= 8'd64;
            gain_limit <= 8'd200;
        end else begin
            reg_ack <= 1'b0;
            refresh_once <= 1'b0;
            case (state)
                IDLE: begin
                    if (reg_req) begin
                        reg_rdata <= 32'd0;
                        reg_status <= DONE;
                        if (is_register && register_mapped) begin
                            reg_ack <= 1'b1;
                            state <= ACKED;
                            if (reg_write) begin
                                case (reg_addr[11:0])
                                    12'h001: begin
                                        refresh_enable <= reg_wdata[0];
                                        refresh_once <= reg_wdata[1];
                                        lms_enable <= reg_wdata[2];
                                        tracker_enable <= reg_wdata[3];
                                    end
                                    12'h003: probe_level <= reg_wdata[7:0];
                                    12'h004: probe_delay <= reg_wdata[3:0];
                                    12'h005: track_shift <= reg_wdata[3:0];
                                    12'h006: lms_shift <= reg_wdata[3:0];
                                    12'h007: relay_gain <= reg_wdata[7:0];
                                    12'h00B: gain_limit <= reg_wdata[7:0];
                                    default: begin
                                    end
                                endcase
                            end else begin
                                reg_rdata <= register_value;
                            end
                        end else if (!window_mapped) begin
                            reg_status <= UNMAPPED;
                            reg_ack <= 1'b1;
                            state <= ACKED;
                        end else if (reg_write && !half && !is_taps) begin
                            held_half <= reg_wdata;
                            reg_ack <= 1'b1;
                            state <= ACKED;
                        end else if (reg_write && half && is_taps) begin
                            reg_ack <= 1'b1;
                            state <= ACKED;
                        end else begin
                            mem_req <= 1'b1;
                            mem_write <= reg_write;
                            mem_sel <= sel;
                            mem_addr <= word;
                            mem_wdata <= half ? {reg_wdata, held_half} : {32'd0, reg_wdata};
                            mem_half <= half;
                            state <= MEMORY;
                        end
                    end
                end
                MEMORY: begin
                    if (mem_ack) begin
                        mem_req <= 1'b0;
                        mem_write <= 1'b0;
                        reg_rdata <= mem_half ? mem_rdata[63:32] : mem_rdata[31:0];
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
