// Packet port: collects one request from the byte stream, issues it and sends its response.
// Write is 0x57 with a 16-bit address and 32-bit data, read is 0x52 with an
// address. Any other first byte is answered at once with 0x3F 0x01. Input is
// refused from the cycle after a request's last byte until its response is out.
module fbc_pkt_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        pkt_in_valid,
    output reg         pkt_in_ready,
    input  wire [7:0]  pkt_in_data,
    output reg         pkt_out_valid,
    input  wire        pkt_out_ready,
    output reg  [7:0]  pkt_out_data,
    output reg         req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output wire [15:0] req_addr,
    output wire [31:0] req_wdata,
    input  wire        resp_valid,
    // status codes are 0 to 3
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  resp_status,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0] resp_rdata
);

    localparam [7:0] WRITE_CODE = 8'h57;
    localparam [7:0] READ_CODE  = 8'h52;
    localparam [7:0] BAD_CODE   = 8'h3F;

    localparam [2:0] COMMAND  = 3'd0;
    localparam [2:0] ARGUMENT = 3'd1;
    localparam [2:0] REQUEST  = 3'd2;
    localparam [2:0] ANSWER   = 3'd3;
    localparam [2:0] RESPONSE = 3'd4;

    reg  [2:0]  state;
    reg         is_write;
    reg  [2:0]  remaining;
    reg  [47:0] argument;
    reg  [7:0]  code;
    reg  [1:0]  status;
    reg  [31:0] rdata;
    reg  [2:0]  index;
    reg  [2:0]  length;
    reg  [7:0]  next_byte;
    wire        take;
    wire        out_free;

    assign take = pkt_in_valid & pkt_in_ready;
    assign out_free = ~pkt_out_valid | pkt_out_ready;

    // request fields
    assign req_write = is_write;
    assign req_addr = is_write ? argument[47:32] : argument[15:0];
    assign req_wdata = argument[31:0];

    // response byte
    always @(*) begin
        case (index)
            3'd0: next_byte = code;
            3'd1: next_byte = {6'd0, status};
            3'd2: next_byte = rdata[31:24];
            3'd3: next_byte = rdata[23:16];
            3'd4: next_byte = rdata[15:8];
            default: next_byte = rdata[7:0];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= COMMAND;
            pkt_in_ready <= 1'b0;
            pkt_out_valid <= 1'b0;
            req_valid <= 1'b0;
            is_write <= 1'b0;
            remaining <= 3'd0;
            index <= 3'd0;
        end else begin
            case (state)
                COMMAND: begin
                    pkt_in_ready <= 1'b1;
                    if (take) begin
                        index <= 3'd0;
                        if (pkt_in_data == WRITE_CODE) begin
                            is_write <= 1'b1;
                            remaining <= 3'd6;
                            state <= ARGUMENT;
                        end else if (pkt_in_data == READ_CODE) begin
                            is_write <= 1'b0;
                            remaining <= 3'd2;
                            state <= ARGUMENT;
                        end else begin
                            pkt_in_ready <= 1'b0;
                            state <= RESPONSE;
                        end
                    end
                end
                ARGUMENT: begin
                    if (take) begin
                        remaining <= remaining - 3'd1;
                        if (remaining == 3'd1) begin
                            pkt_in_ready <= 1'b0;
                            req_valid <= 1'b1;
                            state <= REQUEST;
                        end
                    end
                end
                REQUEST: begin
                    if (req_ready) begin
                        req_valid <= 1'b0;
                        state <= ANSWER;
                    end
                end
                ANSWER: begin
                    if (resp_valid) begin
                        state <= RESPONSE;
                    end
                end
                default: begin
                    if (out_free) begin
                        if (index != length) begin
                            pkt_out_valid <= 1'b1;
                            index <= index + 3'd1;
                        end else begin
                            pkt_out_valid <= 1'b0;
                            pkt_in_ready <= 1'b1;
                            state <= COMMAND;
                        end
                    end
                end
            endcase
        end
    end

    // argument bytes
    wire argument_clk;

    fbc_clock_gate u_argument_gate (
        .clk         (clk),
        .enable      ((state == ARGUMENT) & take),
        .test_enable (test_enable),
        .gated_clk   (argument_clk)
    );

    always @(posedge argument_clk or negedge rst_n) begin
        if (!rst_n) begin
            argument <= 48'd0;
        end else begin
            argument <= {argument[39:0], pkt_in_data};
        end
    end

    // Response fields, taken for a bad code or an answer. A bad code sends
    // two bytes only, so the read data may take the bus's value then.
    wire bad_code;
    wire answer;
    wire response_clk;

    assign bad_code = (state == COMMAND) & take & (pkt_in_data != WRITE_CODE) & (pkt_in_data != READ_CODE);
    assign answer = (state == ANSWER) & resp_valid;

    fbc_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (bad_code | answer),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            code <= 8'd0;
            status <= 2'd0;
            rdata <= 32'd0;
            length <= 3'd0;
        end else begin
            rdata <= resp_rdata;
            if (answer) begin
                code <= is_write ? 8'h77 : 8'h72;
                status <= resp_status[1:0];
                length <= is_write ? 3'd2 : 3'd6;
            end else begin
                code <= BAD_CODE;
                status <= 2'h1;
                length <= 3'd2;
            end
        end
    end

    // Output byte. It is a pin, so its gate also opens during reset, which
    // clears it like an ungated register when reset is low from power-up.
    wire out_clk;

    fbc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (((state == RESPONSE) & out_free & (index != length)) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_out_data <= 8'd0;
        end else begin
            pkt_out_data <= next_byte;
        end
    end

endmodule
