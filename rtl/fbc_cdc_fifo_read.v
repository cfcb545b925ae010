// Read half of the asynchronous FIFO: Gray read pointer, up flag and output register.
// An entry sits in the output register for two cycles before it is offered,
// and is offered only while the writer's flag is seen up. A writer reset
// clears the entries asynchronously and may damage one taken just before the
// flag drop is seen. The wait makes sure such an entry is dropped.
module fbc_cdc_fifo_read #(
    parameter integer WIDTH = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_enable,
    output wire               valid,
    input  wire               ready,
    output reg  [WIDTH-1:0]   data,
    output wire               peer_down,
    output wire               up,
    input  wire               peer_up,
    output reg  [3:0]         ptr_gray,
    input  wire [3:0]         peer_ptr_gray,
    input  wire [8*WIDTH-1:0] entries
);

    reg  [3:0] ptr;
    reg        held;
    reg  [1:0] age;
    wire [3:0] ptr_next;
    wire [3:0] write_gray;
    wire       peer_up_sync;
    wire       run;
    wire       flush;
    wire       open;
    wire       empty;
    wire       pop;
    wire       load;

    // up flag and flush
    fbc_cdc_link u_link (
        .clk          (clk),
        .rst_n        (rst_n),
        .allow        (1'b1),
        .peer_up      (peer_up),
        .peer_up_sync (peer_up_sync),
        .up           (up),
        .run          (run),
        .flush        (flush)
    );

    // write pointer from the other domain
    fbc_sync #(
        .STAGES (3),
        .WIDTH  (4)
    ) u_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (peer_ptr_gray),
        .q     (write_gray)
    );

    // empty test, gated by the peer flag in the same cycle
    assign open = run & peer_up_sync;
    assign empty = (ptr_gray == write_gray);
    assign valid = open & held & age[1];
    assign pop = valid & ready;
    assign load = open & ~empty & (~held | pop);
    assign peer_down = ~run;
    assign ptr_next = ptr + 4'd1;

    // pointer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ptr <= 4'd0;
            ptr_gray <= 4'd0;
        end else if (flush) begin
            ptr <= 4'd0;
            ptr_gray <= 4'd0;
        end else if (load) begin
            ptr <= ptr_next;
            ptr_gray <= ptr_next ^ {1'b0, ptr_next[3:1]};
        end
    end

    // output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
            age <= 2'b00;
        end else if (flush) begin
            held <= 1'b0;
            age <= 2'b00;
        end else if (load) begin
            held <= 1'b1;
            age <= 2'b00;
        end else begin
            if (pop) begin
                held <= 1'b0;
            end
            age <= {age[0], 1'b1};
        end
    end

    wire data_clk;

    fbc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data <= {WIDTH{1'b0}};
        end else begin
            data <= entries[ptr[2:0]*WIDTH +: WIDTH];
        end
    end

endmodule
