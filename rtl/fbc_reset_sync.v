// Reset synchronizer: asynchronous assertion, synchronous release.
// In test mode the pin passes straight through, so scan shift never
// clears the domain it feeds.
module fbc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg meta;
    reg sync;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    sg13g2_mux2_2 u_bypass (
        .A0 (sync),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
