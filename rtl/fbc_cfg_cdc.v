// Register and memory request crossing between the cfg and core domains.
// The cfg half holds the request and flips a toggle, the core half performs it
// on the register bus and flips its own toggle back with the answer. Each half
// has an up flag as in the stream crossings. The cfg half answers "core
// unavailable" itself when the core half stays down, is not ready or goes down.
module fbc_cfg_cdc (
    input  wire        test_enable,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire        req_write,
    input  wire [15:0] req_addr,
    input  wire [31:0] req_wdata,
    output reg         resp_valid,
    output wire [7:0]  resp_status,
    output reg  [31:0] resp_rdata,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        core_ready,
    output reg         reg_req,
    output reg         reg_write,
    output reg  [15:0] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire        reg_ack,
    // status codes are 0 to 3
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  reg_status,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0] reg_rdata
);

    localparam [1:0] UNAVAILABLE = 2'h2;

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] WAIT  = 2'd1;
    localparam [1:0] CHECK = 2'd2;

    // After a reset of either half the link takes up to 32 cycles of each
    // clock to come back, so a request waits this long for it before the
    // core is called unavailable.
    localparam [4:0] PATIENCE = 5'd31;

    // cfg half
    wire        cfg_up;
    wire        cfg_peer_sync;
    wire        cfg_run;
    wire        cfg_flush;
    wire        cfg_open;
    wire        answer_sync;
    reg  [1:0]  cfg_state;
    reg  [1:0]  cfg_age;
    reg  [4:0]  cfg_wait;
    reg         request;
    reg         held_write;
    reg  [15:0] held_addr;
    reg  [31:0] held_wdata;
    reg  [1:0]  taken_status;
    reg  [31:0] taken_rdata;

    // core half
    wire        core_up;
    wire        core_peer_sync;
    wire        core_run;
    wire        core_flush;
    wire        core_open;
    wire        request_sync;
    reg  [1:0]  core_state;
    reg  [1:0]  core_age;
    reg         answer;
    reg         live;
    reg  [1:0]  answer_status;
    reg  [31:0] answer_rdata;

    // cfg half: up flag
    fbc_cdc_link u_cfg_link (
        .clk          (cfg_clk),
        .rst_n        (cfg_rst_n),
        .allow        (1'b1),
        .peer_up      (core_up),
        .peer_up_sync (cfg_peer_sync),
        .up           (cfg_up),
        .run          (cfg_run),
        .flush        (cfg_flush)
    );

    fbc_sync #(
        .STAGES (3),
        .WIDTH  (1)
    ) u_answer_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (answer),
        .q     (answer_sync)
    );

    assign cfg_open = cfg_run & cfg_peer_sync;
    assign req_ready = (cfg_state == IDLE) & cfg_up & (cfg_open | (cfg_wait == PATIENCE));

    // The core's answer registers are cleared by a core reset at any time, so
    // a sampled answer is used only if the core flag is still seen up two
    // cycles later.
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_state <= IDLE;
            cfg_age <= 2'b00;
            cfg_wait <= 5'd0;
            request <= 1'b0;
            resp_valid <= 1'b0;
        end else begin
            resp_valid <= 1'b0;
            if (cfg_flush) begin
                request <= 1'b0;
            end
            case (cfg_state)
                IDLE: begin
                    if (req_valid && req_ready) begin
                        cfg_wait <= 5'd0;
                        if (cfg_open) begin
                            request <= ~request;
                            cfg_state <= WAIT;
                        end else begin
                            resp_valid <= 1'b1;
                        end
                    end else if (req_valid && cfg_up) begin
                        cfg_wait <= cfg_wait + 5'd1;
                    end else begin
                        cfg_wait <= 5'd0;
                    end
                end
                WAIT: begin
                    cfg_age <= 2'b00;
                    if (!cfg_open) begin
                        resp_valid <= 1'b1;
                        cfg_state <= IDLE;
                    end else if (answer_sync == request) begin
                        cfg_state <= CHECK;
                    end
                end
                default: begin
                    cfg_age <= {cfg_age[0], 1'b1};
                    if (!cfg_open) begin
                        resp_valid <= 1'b1;
                        cfg_state <= IDLE;
                    end else if (cfg_age[1]) begin
                        resp_valid <= 1'b1;
                        cfg_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // cfg half: held request, taken answer and response, each on its own gated clock
    wire held_load;
    wire taken_load;
    wire resp_unavailable;
    wire resp_taken;
    wire held_clk;
    wire taken_clk;
    wire resp_clk;

    assign held_load = (cfg_state == IDLE) & req_valid & req_ready;
    assign taken_load = (cfg_state == WAIT) & cfg_open & (answer_sync == request);
    assign resp_unavailable = ((cfg_state == IDLE) & req_valid & req_ready | (cfg_state != IDLE)) & ~cfg_open;
    assign resp_taken = (cfg_state != IDLE) & (cfg_state != WAIT) & cfg_open & cfg_age[1];

    fbc_clock_gate u_held_gate (
        .clk         (cfg_clk),
        .enable      (held_load),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            held_write <= 1'b0;
            held_addr <= 16'd0;
            held_wdata <= 32'd0;
        end else begin
            held_write <= req_write;
            held_addr <= req_addr;
            held_wdata <= req_wdata;
        end
    end

    fbc_clock_gate u_taken_gate (
        .clk         (cfg_clk),
        .enable      (taken_load),
        .test_enable (test_enable),
        .gated_clk   (taken_clk)
    );

    always @(posedge taken_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            taken_status <= 2'd0;
            taken_rdata <= 32'd0;
        end else begin
            taken_status <= answer_status;
            taken_rdata <= answer_rdata;
        end
    end

    reg [1:0] resp_code;

    assign resp_status = {6'd0, resp_code};

    fbc_clock_gate u_resp_gate (
        .clk         (cfg_clk),
        .enable      (resp_unavailable | resp_taken),
        .test_enable (test_enable),
        .gated_clk   (resp_clk)
    );

    always @(posedge resp_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            resp_code <= 2'd0;
            resp_rdata <= 32'd0;
        end else if (resp_taken) begin
            resp_code <= taken_status;
            resp_rdata <= taken_rdata;
        end else begin
            resp_code <= UNAVAILABLE;
            resp_rdata <= 32'd0;
        end
    end

    // core half: up flag, raised only once the core is ready and idle
    fbc_cdc_link u_core_link (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .allow        (core_ready & (core_state == IDLE)),
        .peer_up      (cfg_up),
        .peer_up_sync (core_peer_sync),
        .up           (core_up),
        .run          (core_run),
        .flush        (core_flush)
    );

    fbc_sync #(
        .STAGES (3),
        .WIDTH  (1)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign core_open = core_run & core_peer_sync;

    // An access that has started always runs to its acknowledge, and its
    // answer is dropped if the cfg half went down meanwhile.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state <= IDLE;
            core_age <= 2'b00;
            answer <= 1'b0;
            live <= 1'b0;
            reg_req <= 1'b0;
        end else begin
            if (core_flush) begin
                answer <= 1'b0;
                live <= 1'b0;
            end
            case (core_state)
                IDLE: begin
                    core_age <= 2'b00;
                    if (core_open && request_sync != answer) begin
                        core_state <= CHECK;
                    end
                end
                CHECK: begin
                    core_age <= {core_age[0], 1'b1};
                    if (!core_open) begin
                        core_state <= IDLE;
                    end else if (core_age[1]) begin
                        reg_req <= 1'b1;
                        live <= 1'b1;
                        core_state <= WAIT;
                    end
                end
                default: begin
                    if (reg_ack) begin
                        reg_req <= 1'b0;
                        if (live && !core_flush) begin
                            answer <= ~answer;
                        end
                        core_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // core half: request copy and answer, each on its own gated clock
    wire request_load;
    wire answer_load;
    wire request_clk;
    wire answer_clk;

    assign request_load = (core_state == IDLE) & core_open & (request_sync != answer);
    assign answer_load = (core_state != IDLE) & (core_state != CHECK) & reg_ack;

    fbc_clock_gate u_request_gate (
        .clk         (core_clk),
        .enable      (request_load),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_write <= 1'b0;
            reg_addr <= 16'd0;
            reg_wdata <= 32'd0;
        end else begin
            reg_write <= held_write;
            reg_addr <= held_addr;
            reg_wdata <= held_wdata;
        end
    end

    fbc_clock_gate u_answer_gate (
        .clk         (core_clk),
        .enable      (answer_load),
        .test_enable (test_enable),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            answer_status <= 2'd0;
            answer_rdata <= 32'd0;
        end else begin
            answer_status <= reg_status[1:0];
            answer_rdata <= reg_rdata;
        end
    end

endmodule
