// Activity monitor of one stream clock, seen from the always-on core clock.
// The domain toggles a flop on every edge, reset only by its own pin. The core
// side synchronizes the toggle, declares the clock stopped after 16 cycles
// without an edge and running again after 16 edges without such a gap.
module fbc_clock_monitor (
    input  wire domain_clk,
    input  wire domain_rst_n,
    input  wire test_mode,
    input  wire core_clk,
    input  wire core_rst_n,
    output reg  running
);

    wire       toggle_rst_n;
    wire       toggle_sync;
    wire       edge_seen;
    wire       gap;
    reg        toggle;
    reg        toggle_last;
    reg  [3:0] silence;
    reg  [3:0] edges;

    // toggle in the watched domain
    fbc_reset_sync u_toggle_reset (
        .clk       (domain_clk),
        .rst_in_n  (domain_rst_n),
        .test_mode (test_mode),
        .rst_out_n (toggle_rst_n)
    );

    always @(posedge domain_clk or negedge toggle_rst_n) begin
        if (!toggle_rst_n) begin
            toggle <= 1'b0;
        end else begin
            toggle <= ~toggle;
        end
    end

    // edge detect on the core clock
    fbc_sync #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_toggle_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (toggle),
        .q     (toggle_sync)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            toggle_last <= 1'b0;
        end else begin
            toggle_last <= toggle_sync;
        end
    end

    assign edge_seen = toggle_sync ^ toggle_last;
    assign gap = ~edge_seen & (silence == 4'd15);

    // cycles since the last edge
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            silence <= 4'd0;
        end else if (edge_seen) begin
            silence <= 4'd0;
        end else if (silence != 4'd15) begin
            silence <= silence + 4'd1;
        end
    end

    // stopped after a gap, running after 16 edges
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            running <= 1'b0;
            edges <= 4'd0;
        end else if (gap) begin
            running <= 1'b0;
            edges <= 4'd0;
        end else if (!running && edge_seen) begin
            edges <= edges + 4'd1;
            if (edges == 4'd15) begin
                running <= 1'b1;
            end
        end
    end

endmodule
