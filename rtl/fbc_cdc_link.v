// Up flag and flush sequencing of one half of a crossing.
// A half comes up only after its own pointer has sat cleared for HOLD_CYCLES
// cycles, which covers the peer's pointer synchronizer at any clock ratio up
// to about 9. It runs while both flags are up, and the first cycle in which
// it sees its peer down it drops its flag and clears its pointer (flush).
module fbc_cdc_link (
    input  wire clk,
    input  wire rst_n,
    input  wire allow,
    input  wire peer_up,
    output wire peer_up_sync,
    output reg  up,
    output reg  run,
    output wire flush
);

    localparam [4:0] HOLD_CYCLES = 5'd31;

    reg [4:0] count;

    fbc_sync #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_peer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (peer_up),
        .q     (peer_up_sync)
    );

    assign flush = run & ~peer_up_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            up <= 1'b0;
            run <= 1'b0;
            count <= 5'd0;
        end else if (flush) begin
            up <= 1'b0;
            run <= 1'b0;
            count <= 5'd0;
        end else if (!up) begin
            if (allow) begin
                count <= count + 5'd1;
                if (count == HOLD_CYCLES) begin
                    up <= 1'b1;
                end
            end
        end else if (!run) begin
            if (peer_up_sync) begin
                run <= 1'b1;
            end
        end
    end

endmodule
