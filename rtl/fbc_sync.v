// Multi-flop data synchronizer
module fbc_sync #(
    parameter integer STAGES = 2,
    parameter integer WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage [0:STAGES-1];
    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < STAGES; i = i + 1) begin
                stage[i] <= {WIDTH{1'b0}};
            end
        end else begin
            stage[0] <= d;
            for (i = 1; i < STAGES; i = i + 1) begin
                stage[i] <= stage[i-1];
            end
        end
    end

    assign q = stage[STAGES-1];

endmodule
