// Eight-entry asynchronous FIFO with Gray pointers and a flushing up flag per half.
// A reset of either half drops its flag and clears its pointer together. The
// other half sees the flag drop before the pointer jump (two flops against
// three), stops at once, clears its own pointer and comes back up after the
// cleared pointers have crossed, so the FIFO restarts empty on both sides.
module fbc_cdc_fifo #(
    parameter integer WIDTH = 8
) (
    input  wire             test_enable,
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_peer_down,
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_peer_down
);

    wire               write_up;
    wire               read_up;
    wire [3:0]         write_gray;
    wire [3:0]         read_gray;
    wire [8*WIDTH-1:0] entries;

    fbc_cdc_fifo_write #(
        .WIDTH (WIDTH)
    ) u_write (
        .clk           (wr_clk),
        .rst_n         (wr_rst_n),
        .test_enable   (test_enable),
        .valid         (wr_valid),
        .ready         (wr_ready),
        .data          (wr_data),
        .peer_down     (wr_peer_down),
        .up            (write_up),
        .peer_up       (read_up),
        .ptr_gray      (write_gray),
        .peer_ptr_gray (read_gray),
        .entries       (entries)
    );

    fbc_cdc_fifo_read #(
        .WIDTH (WIDTH)
    ) u_read (
        .clk           (rd_clk),
        .rst_n         (rd_rst_n),
        .test_enable   (test_enable),
        .valid         (rd_valid),
        .ready         (rd_ready),
        .data          (rd_data),
        .peer_down     (rd_peer_down),
        .up            (read_up),
        .peer_up       (write_up),
        .ptr_gray      (read_gray),
        .peer_ptr_gray (write_gray),
        .entries       (entries)
    );

endmodule
