// Write half of the asynchronous FIFO: entry storage, Gray write pointer and up flag
module fbc_cdc_fifo_write #(
    parameter integer WIDTH = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_enable,
    input  wire               valid,
    output wire               ready,
    input  wire [WIDTH-1:0]   data,
    output wire               peer_down,
    output wire               up,
    input  wire               peer_up,
    output reg  [3:0]         ptr_gray,
    input  wire [3:0]         peer_ptr_gray,
    output wire [8*WIDTH-1:0] entries
);

    reg  [WIDTH-1:0] entry [0:7];
    reg  [3:0]       ptr;
    wire [3:0]       ptr_next;
    wire [3:0]       read_gray;
    wire             peer_up_sync;
    wire             run;
    wire             flush;
    wire             full;
    wire             push;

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

    // read pointer from the other domain
    fbc_sync #(
        .STAGES (3),
        .WIDTH  (4)
    ) u_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (peer_ptr_gray),
        .q     (read_gray)
    );

    // full test, gated by the peer flag in the same cycle
    assign full = (ptr_gray == {~read_gray[3:2], read_gray[1:0]});
    assign ready = run & peer_up_sync & ~full;
    assign push = valid & ready;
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
        end else if (push) begin
            ptr <= ptr_next;
            ptr_gray <= ptr_next ^ {1'b0, ptr_next[3:1]};
        end
    end

    // storage, one gated clock per entry, forced on in test mode
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire gated_clk;

            fbc_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (ptr[2:0] == e)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry[e] <= {WIDTH{1'b0}};
                end else begin
                    entry[e] <= data;
                end
            end
        end
    endgenerate

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_entries
            assign entries[g*WIDTH +: WIDTH] = entry[g];
        end
    endgenerate

endmodule
