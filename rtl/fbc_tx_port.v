// Transmit port: reads the tx crossing into the pin registers, starting at a frame start after reset
module fbc_tx_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         fifo_valid,
    output wire         fifo_ready,
    input  wire         fifo_sof,
    input  wire [5:0]   fifo_subband,
    input  wire [127:0] fifo_data,
    output reg          txs_valid,
    input  wire         txs_ready,
    output reg          txs_sof,
    output reg  [5:0]   txs_subband,
    output reg  [127:0] txs_data,
    output reg          idle
);

    reg  started;
    reg  [1:0] quiet;
    wire skip;
    wire take;
    wire load;

    // vectors ahead of the first frame start are dropped
    assign skip = ~started & ~fifo_sof;
    assign fifo_ready = skip | ~txs_valid | txs_ready;
    assign take = fifo_valid & fifo_ready;
    assign load = take & ~skip;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            txs_valid <= 1'b0;
            quiet <= 2'd3;
            idle <= 1'b1;
        end else begin
            if (load) begin
                started <= 1'b1;
            end
            txs_valid <= load | (txs_valid & ~txs_ready);
            // The crossing offers queued vectors one every three cycles at
            // most, so a gap of up to two cycles between two of them is not
            // idle. Idle rises only after four quiet cycles in a row.
            if (fifo_valid || txs_valid) begin
                quiet <= 2'd0;
            end else if (quiet != 2'd3) begin
                quiet <= quiet + 2'd1;
            end
            idle <= ~fifo_valid & ~txs_valid & (quiet == 2'd3);
        end
    end

    // Pin registers. Their gate also opens during reset, so that the pins
    // clear like ungated registers when reset is low from power-up and has
    // no falling edge.
    wire pin_clk;

    fbc_clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (pin_clk)
    );

    always @(posedge pin_clk or negedge rst_n) begin
        if (!rst_n) begin
            txs_sof <= 1'b0;
            txs_subband <= 6'd0;
            txs_data <= 128'd0;
        end else begin
            txs_sof <= fifo_sof;
            txs_subband <= fifo_subband;
            txs_data <= fifo_data;
        end
    end

endmodule
