// Receive port: pin registers, subband order check and park.
// A frame is subbands 0 to 63 in order with rxs_sof on subband 0. After a
// reset or an order error the port accepts and discards vectors until the
// next frame start. A full crossing is back-pressure. On a park request the
// port stops accepting at the next frame boundary and then reports parked.
module fbc_rx_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         rxs_valid,
    output reg          rxs_ready,
    input  wire         rxs_sof,
    input  wire [5:0]   rxs_subband,
    input  wire [111:0] rxs_data,
    output wire         fifo_valid,
    input  wire         fifo_ready,
    output wire         fifo_sof,
    output wire [5:0]   fifo_subband,
    output wire [111:0] fifo_data,
    input  wire         park_req,
    output reg          parked
);

    reg          held;
    reg          held_sof;
    reg  [5:0]   held_subband;
    reg  [111:0] held_data;
    reg          in_frame;
    reg  [5:0]   expected;
    reg          frame_open;
    reg  [1:0]   settle;
    wire         park_sync;
    wire         take;
    wire         frame_start;
    wire         in_order;
    wire         keep;
    wire         leave;
    wire         held_next;
    wire         frame_open_next;
    wire         stop_next;

    fbc_sync #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_park_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (park_req),
        .q     (park_sync)
    );

    // pin register
    wire held_clk;

    assign take = rxs_valid & rxs_ready;

    fbc_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (rxs_ready),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_sof <= 1'b0;
            held_subband <= 6'd0;
            held_data <= 112'd0;
        end else begin
            held_sof <= rxs_sof;
            held_subband <= rxs_subband;
            held_data <= rxs_data;
        end
    end

    // order check on the held vector
    assign frame_start = held_sof & (held_subband == 6'd0);
    assign in_order = in_frame & ~held_sof & (held_subband == expected) & (expected != 6'd0);
    assign keep = frame_start | in_order;
    assign leave = held & (~keep | fifo_ready);

    assign fifo_valid = held & keep;
    assign fifo_sof = held_sof;
    assign fifo_subband = held_subband;
    assign fifo_data = held_data;

    assign held_next = take | (held & ~leave);
    assign frame_open_next = leave ? (keep & (held_subband != 6'd63)) : frame_open;
    assign stop_next = park_sync & ~frame_open_next;

    // frame tracking
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            expected <= 6'd0;
            frame_open <= 1'b0;
        end else if (leave) begin
            in_frame <= keep;
            expected <= held_subband + 6'd1;
            frame_open <= frame_open_next;
        end
    end

    // The park synchronizer needs two cycles after reset before its
    // output means anything, so the port stays parked and not ready until then.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b00;
            held <= 1'b0;
            rxs_ready <= 1'b0;
            parked <= 1'b1;
        end else begin
            settle <= {settle[0], 1'b1};
            held <= held_next;
            rxs_ready <= settle[1] & ~held_next & ~stop_next;
            parked <= ~settle[1] | (stop_next & ~held_next);
        end
    end

endmodule
