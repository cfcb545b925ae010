// Relay gain and RF gain word.
// Each vector's error e is scaled by RELAY_GAIN into the relayed streams z on
// one shared 16x8 multiplier, one part per cycle. The unit also sums, per
// frame, the residual level |Re e| + |Im e| and the tracker's leakage level,
// and at each frame end sets rf_gain = min(GAIN_LIMIT, 255 - 4 * (bit length of
// the leakage sum + bit length of the residual sum)) with a one-cycle
// rf_gain_valid pulse.
module fbc_gain (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         gain_event,
    input  wire         gain_vector,
    input  wire         gain_sof,
    input  wire         gain_last,
    input  wire         gain_close,
    input  wire [63:0]  e,
    input  wire [18:0]  leak_level,
    input  wire [7:0]   relay_gain,
    input  wire [7:0]   gain_limit,

    output wire [63:0]  z,
    output reg  [7:0]   rf_gain,
    output reg          rf_gain_valid
);

    function [4:0] bit_length;
        input [25:0] value;
        integer n;
        begin
            bit_length = 5'd0;
            for (n = 0; n < 26; n = n + 1) begin
                if (value[n]) begin
                    bit_length = n[4:0] + 5'd1;
                end
            end
        end
    endfunction

    // part sequencer: z0 re, z0 im, z1 re, z1 im
    reg       active;
    reg [1:0] part;
    reg       last_pending;

    wire [1:0]  current_part;
    wire [15:0] value;
    wire [15:0] folded;

    assign current_part = gain_event ? 2'd0 : part;
    assign value = e[16*current_part +: 16];
    assign folded = value ^ {16{value[15]}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            part <= 2'd0;
        end else if (gain_event && gain_vector) begin
            active <= 1'b1;
            part <= 2'd1;
        end else if (active) begin
            part <= part + 2'd1;
            if (part == 2'd3) begin
                active <= 1'b0;
            end
        end
    end

    // z = sat16(rnd6(e * g)): product, saturation, write
    wire        multiply;
    reg         m1_valid;
    reg  [1:0]  m1_part;
    // the rounding bits below bit 6 only carry
    // verilator lint_off UNUSEDSIGNAL
    reg  [24:0] m1_product;
    // verilator lint_on UNUSEDSIGNAL
    reg         m2_valid;
    reg  [1:0]  m2_part;
    reg  [15:0] m2_z;

    assign multiply = (gain_event && gain_vector) || active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_valid <= 1'b0;
            m1_part <= 2'd0;
            m1_product <= 25'd0;
            m2_valid <= 1'b0;
            m2_part <= 2'd0;
            m2_z <= 16'd0;
        end else begin
            m1_valid <= multiply;
            m1_part <= current_part;
            m1_product <= $signed(value) * $signed({1'b0, relay_gain}) + 25'sd32;
            m2_valid <= m1_valid;
            m2_part <= m1_part;
            if (!m1_product[24] && (m1_product[23:21] != 3'd0)) begin
                m2_z <= 16'h7FFF;
            end else if (m1_product[24] && (m1_product[23:21] != 3'h7)) begin
                m2_z <= 16'h8000;
            end else begin
                m2_z <= m1_product[21:6];
            end
        end
    end

    // z parts, each on its own gated clock
    genvar n;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_part
            reg  [15:0] z_part;
            wire        part_clk;

            fbc_clock_gate u_gate (
                .clk         (clk),
                .enable      (m2_valid && (m2_part == n)),
                .test_enable (test_enable),
                .gated_clk   (part_clk)
            );

            always @(posedge part_clk or negedge rst_n) begin
                if (!rst_n) begin
                    z_part <= 16'd0;
                end else begin
                    z_part <= m2_z;
                end
            end

            assign z[16*n +: 16] = z_part;
        end
    endgenerate

    // frame sums; a frame ends after subband 63, at the next frame start or at a close-out
    reg  [25:0] residual_sum;
    reg  [25:0] leak_sum;
    reg  [6:0]  count;
    reg  [5:0]  frame_bits;
    reg         emit;
    wire        early_emit;
    wire [25:0] residual_base;
    wire [25:0] leak_base;

    assign early_emit = gain_event && (gain_close || (gain_vector && gain_sof)) && (count != 7'd0);
    assign residual_base = early_emit ? 26'd0 : residual_sum;
    assign leak_base = early_emit ? 26'd0 : leak_sum;

    // Bit lengths of the frame's sums, taken as the frame ends. The residual
    // sum takes one adder for every part, because its base is the old sum
    // whenever no early end clears it, and |v| enters it as the inverted
    // bits of a negative v with a carry in.
    wire        last_emit;
    wire [25:0] residual_next;
    wire [25:0] residual_frame;

    assign last_emit = !(gain_event && (gain_vector || early_emit)) && active && (part == 2'd3) && last_pending;
    assign residual_next = residual_base + {10'd0, folded} + {25'd0, value[15]};
    assign residual_frame = last_emit ? residual_next : residual_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_bits <= 6'd0;
        end else if (last_emit || early_emit) begin
            frame_bits <= {1'b0, bit_length(leak_sum)} + {1'b0, bit_length(residual_frame)};
        end
    end

    // frame sums, each on a gated clock
    wire vector_start;
    wire early_clear;
    wire residual_load;
    wire frame_load;
    wire residual_clk;
    wire frame_clk;

    assign vector_start = gain_event && gain_vector;
    assign early_clear = gain_event && early_emit && !gain_vector;
    assign residual_load = vector_start || early_clear || (active && !(gain_event && early_emit));
    assign frame_load = vector_start || early_clear || last_emit;

    fbc_clock_gate u_residual_gate (
        .clk         (clk),
        .enable      (residual_load),
        .test_enable (test_enable),
        .gated_clk   (residual_clk)
    );

    always @(posedge residual_clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_sum <= 26'd0;
        end else if (early_clear || last_emit) begin
            residual_sum <= 26'd0;
        end else begin
            residual_sum <= residual_next;
        end
    end

    fbc_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_load),
        .test_enable (test_enable),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            leak_sum <= 26'd0;
            count <= 7'd0;
        end else if (vector_start) begin
            leak_sum <= leak_base + {7'd0, leak_level};
            count <= (early_emit ? 7'd0 : count) + 7'd1;
        end else begin
            leak_sum <= 26'd0;
            count <= 7'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit <= 1'b0;
            last_pending <= 1'b0;
        end else begin
            emit <= early_emit || last_emit;
            if (vector_start) begin
                last_pending <= gain_last;
            end else if (last_emit) begin
                last_pending <= 1'b0;
            end
        end
    end

    // gain word; rf_gain is a pin, so its gate also opens during reset, which
    // clears it like an ungated register when reset is low from power-up
    reg        g1_valid;
    reg  [5:0] bits;
    wire [8:0] raw;
    wire       bits_clk;
    wire       rf_gain_clk;

    assign raw = 9'd255 - {1'b0, bits, 2'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1_valid <= 1'b0;
            rf_gain_valid <= 1'b0;
        end else begin
            g1_valid <= emit;
            rf_gain_valid <= g1_valid;
        end
    end

    fbc_clock_gate u_bits_gate (
        .clk         (clk),
        .enable      (emit),
        .test_enable (test_enable),
        .gated_clk   (bits_clk)
    );

    always @(posedge bits_clk or negedge rst_n) begin
        if (!rst_n) begin
            bits <= 6'd0;
        end else begin
            bits <= frame_bits;
        end
    end

    fbc_clock_gate u_rf_gain_gate (
        .clk         (clk),
        .enable      (g1_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (rf_gain_clk)
    );

    always @(posedge rf_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            rf_gain <= 8'd0;
        end else if (raw[8]) begin
            rf_gain <= 8'd0;
        end else if (raw[7:0] > gain_limit) begin
            rf_gain <= gain_limit;
        end else begin
            rf_gain <= raw[7:0];
        end
    end

endmodule
