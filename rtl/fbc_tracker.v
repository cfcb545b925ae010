// Leakage tracker: averages G = <x q^H> per subband in the two leakage memories.
// For each vector it correlates the received antennas with the probe sent
// PROBE_DELAY frames earlier (a sign pattern, so only adders) and moves each
// entry 2^-k of the way to the new correlation. One word is updated per cycle:
// the four rows of leak0 are read and written back first, and each leak0 write
// cycle also issues the read of the same row of leak1, so the leak1 rows follow
// four cycles behind on the same datapath. Between updates it gives the refresh
// engine four consecutive row reads, serves register-port access to memory
// selects 1 and 2 and reports the diagonal's magnitude to the gain unit.
module fbc_tracker (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    output reg          init_done,

    // leakage memories
    output reg          leak0_enable,
    output reg          leak0_write,
    output wire [7:0]   leak0_addr,
    output wire [63:0]  leak0_wdata,
    input  wire [63:0]  leak0_rdata,
    output reg          leak1_enable,
    output reg          leak1_write,
    output wire [7:0]   leak1_addr,
    output wire [63:0]  leak1_wdata,
    input  wire [63:0]  leak1_rdata,

    // schedule
    input  wire         trk_read,
    input  wire [1:0]   trk_antenna,
    input  wire [5:0]   trk_subband,
    input  wire [7:0]   trk_probe,
    input  wire         leak_go,
    input  wire         bus_leak_go,
    input  wire [3:0]   track_shift,
    input  wire [111:0] x,
    output reg  [18:0]  leak_level,

    // refresh engine leak read
    input  wire         jac_leak_req,
    input  wire [5:0]   jac_leak_subband,
    output reg          leak_jac_grant,
    output reg          leak_jac_valid,
    output wire [127:0] leak_jac_data,

    // register-port memory access
    input  wire         mem_req,
    input  wire         mem_write,
    input  wire [3:0]   mem_sel,
    // the word index is wider than this unit's memories
    // verilator lint_off UNUSEDSIGNAL
    input  wire [10:0]  mem_addr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [63:0]  mem_wdata,
    output reg          mem_ack,
    output wire [63:0]  mem_rdata
);

    integer b;

    // memory captures, no logic ahead of them
    reg [63:0] capture0;
    reg [63:0] capture1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture0 <= 64'd0;
            capture1 <= 64'd0;
        end else begin
            capture0 <= leak0_rdata;
            capture1 <= leak1_rdata;
        end
    end

    // Word pipeline: issue, wait, correlate, update, write; second marks leak1.
    // The eight words of a vector are done within 12 cycles of its first
    // read, well inside an interval, so one register holds their subband.
    reg [5:0] update_subband;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_subband <= 6'd0;
        end else if (trk_read) begin
            update_subband <= trk_subband;
        end
    end

    reg       q1_valid;
    reg       q1_second;
    reg [1:0] q1_antenna;
    reg       q2_valid;
    reg       q2_second;
    reg [1:0] q2_antenna;
    reg       q3_valid;
    reg       q3_second;
    reg [1:0] q3_antenna;
    reg       q4_valid;
    reg       q4_second;
    reg [1:0] q4_antenna;
    reg       q5_valid;
    reg       q5_second;
    reg [1:0] q5_antenna;
    wire      second_read;

    assign second_read = q4_valid && !q4_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q1_valid <= 1'b0;
            q1_second <= 1'b0;
            q1_antenna <= 2'd0;
            q2_valid <= 1'b0;
            q2_second <= 1'b0;
            q2_antenna <= 2'd0;
            q3_valid <= 1'b0;
            q3_second <= 1'b0;
            q3_antenna <= 2'd0;
            q4_valid <= 1'b0;
            q4_second <= 1'b0;
            q4_antenna <= 2'd0;
            q5_valid <= 1'b0;
            q5_second <= 1'b0;
            q5_antenna <= 2'd0;
        end else begin
            q1_valid <= trk_read || second_read;
            q1_second <= !trk_read;
            if (trk_read) begin
                q1_antenna <= trk_antenna;
            end else begin
                q1_antenna <= q4_antenna;
            end
            q2_valid <= q1_valid;
            q2_second <= q1_second;
            q2_antenna <= q1_antenna;
            q3_valid <= q2_valid;
            q3_second <= q2_second;
            q3_antenna <= q2_antenna;
            q4_valid <= q3_valid;
            q4_second <= q3_second;
            q4_antenna <= q3_antenna;
            q5_valid <= q4_valid;
            q5_second <= q4_second;
            q5_antenna <= q4_antenna;
        end
    end

    // correlation with the delayed probe: c[b] = x_a * conj(u_b), u_b = +-1 +-j,
    // so every part of c is one of +-(xI + xQ) and +-(xI - xQ)
    wire [27:0] x_raw;
    wire [15:0] x_re;
    wire [15:0] x_im;
    reg  [15:0] x_sum;
    reg  [15:0] x_difference;

    assign x_raw = x[28*q1_antenna +: 28];
    assign x_re = {{2{x_raw[13]}}, x_raw[13:0]};
    assign x_im = {{2{x_raw[27]}}, x_raw[27:14]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_sum <= 16'd0;
            x_difference <= 16'd0;
        end else begin
            x_sum <= x_re + x_im;
            x_difference <= x_re - x_im;
        end
    end

    // the word of leak0 holds transmit antennas 0 and 1, that of leak1 2 and 3
    wire [15:0] x_sum_negated;
    wire [15:0] x_difference_negated;
    wire [3:0]  signs;
    reg  [15:0] c_re [0:1];
    reg  [15:0] c_im [0:1];

    assign x_sum_negated = -x_sum;
    assign x_difference_negated = -x_difference;
    assign signs = q2_second ? trk_probe[7:4] : trk_probe[3:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (b = 0; b < 2; b = b + 1) begin
                c_re[b] <= 16'd0;
                c_im[b] <= 16'd0;
            end
        end else begin
            for (b = 0; b < 2; b = b + 1) begin
                case (signs[2*b +: 2])
                    2'b00: begin
                        c_re[b] <= x_sum;
                        c_im[b] <= x_difference_negated;
                    end
                    2'b10: begin
                        c_re[b] <= x_difference;
                        c_im[b] <= x_sum;
                    end
                    2'b01: begin
                        c_re[b] <= x_difference_negated;
                        c_im[b] <= x_sum_negated;
                    end
                    default: begin
                        c_re[b] <= x_sum_negated;
                        c_im[b] <= x_difference;
                    end
                endcase
            end
        end
    end

    // G' = G + ((c - G) >>> k), held for the write one cycle later
    wire [63:0] word_old;
    reg  [15:0] g_new [0:3];

    assign word_old = q3_second ? capture1 : capture0;

    genvar n;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_entry
            wire [15:0] g_old;
            wire [15:0] c_part;
            wire [16:0] difference;
            // G' lies between G and c, so the step fits 16 bits
            // verilator lint_off UNUSEDSIGNAL
            wire [16:0] step;
            // verilator lint_on UNUSEDSIGNAL

            assign g_old = word_old[16*n +: 16];
            assign c_part = n[0] ? c_im[n >> 1] : c_re[n >> 1];
            assign difference = {c_part[15], c_part} - {g_old[15], g_old};
            assign step = $signed(difference) >>> track_shift;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    g_new[n] <= 16'd0;
                end else begin
                    g_new[n] <= g_old + step[15:0];
                end
            end
        end
    endgenerate

    // diagonal magnitude |re G'[a][a]| + |im G'[a][a]| summed over the four rows;
    // rows 0 and 1 find it in leak0, rows 2 and 3 in leak1. A negative part
    // enters the sum as its inverted bits and a carry.
    reg  [63:0] write_data;
    reg  [18:0] level_sum;
    wire [15:0] diagonal_re;
    wire [15:0] diagonal_im;
    wire [15:0] folded_re;
    wire [15:0] folded_im;
    wire [18:0] level_next;
    wire        diagonal;

    assign diagonal = q5_valid && (q5_second == q5_antenna[1]);
    assign diagonal_re = q5_antenna[0] ? write_data[47:32] : write_data[15:0];
    assign diagonal_im = q5_antenna[0] ? write_data[63:48] : write_data[31:16];
    assign folded_re = diagonal_re ^ {16{diagonal_re[15]}};
    assign folded_im = diagonal_im ^ {16{diagonal_im[15]}};
    assign level_next = ((q5_antenna == 2'd0) ? 19'd0 : level_sum) + {3'd0, folded_re} + {3'd0, folded_im} + {18'd0, diagonal_re[15]} + {18'd0, diagonal_im[15]};

    // The gain unit reads leak_level before the first update, so its gate
    // also opens during reset, which clears it like an ungated register
    // when reset is low from power-up and has no falling edge.
    wire level_clk;
    wire leak_level_clk;

    fbc_clock_gate u_level_gate (
        .clk         (clk),
        .enable      (diagonal),
        .test_enable (test_enable),
        .gated_clk   (level_clk)
    );

    always @(posedge level_clk or negedge rst_n) begin
        if (!rst_n) begin
            level_sum <= 19'd0;
        end else begin
            level_sum <= level_next;
        end
    end

    fbc_clock_gate u_leak_level_gate (
        .clk         (clk),
        .enable      ((diagonal && (q5_antenna == 2'd3)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (leak_level_clk)
    );

    always @(posedge leak_level_clk or negedge rst_n) begin
        if (!rst_n) begin
            leak_level <= 19'd0;
        end else begin
            leak_level <= level_next;
        end
    end

    // refresh engine reads: four consecutive rows after the grant
    reg       jac_active;
    reg [1:0] jac_row;
    reg [5:0] jac_subband;
    reg       j1_valid;
    reg       j2_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leak_jac_grant <= 1'b0;
            jac_active <= 1'b0;
            jac_row <= 2'd0;
            jac_subband <= 6'd0;
            j1_valid <= 1'b0;
            j2_valid <= 1'b0;
            leak_jac_valid <= 1'b0;
        end else begin
            if (leak_go && jac_leak_req && init_done && !jac_active) begin
                leak_jac_grant <= 1'b1;
                jac_active <= 1'b1;
                jac_row <= 2'd0;
                jac_subband <= jac_leak_subband;
            end else begin
                leak_jac_grant <= 1'b0;
                if (jac_active) begin
                    jac_row <= jac_row + 2'd1;
                    if (jac_row == 2'd3) begin
                        jac_active <= 1'b0;
                    end
                end
            end
            j1_valid <= jac_active;
            j2_valid <= j1_valid;
            leak_jac_valid <= j2_valid;
        end
    end

    assign leak_jac_data = {capture1, capture0};

    // Memory ports; at three lanes a refresh read may take the register-port
    // slot, and the access then waits for the next interval. Both memories
    // take one address, because whenever both are enabled they share it.
    reg  [7:0] leak_addr;
    reg  [8:0] init_count;
    wire       bus_start;
    wire       bus_second;

    assign bus_start = bus_leak_go && mem_req && ((mem_sel == 4'd1) || (mem_sel == 4'd2)) && init_done && !jac_active;
    assign bus_second = mem_sel[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count <= 9'd0;
            init_done <= 1'b0;
            leak0_enable <= 1'b0;
            leak0_write <= 1'b0;
            leak_addr <= 8'd0;
            leak1_enable <= 1'b0;
            leak1_write <= 1'b0;
        end else if (!init_done) begin
            leak0_enable <= !init_count[8];
            leak0_write <= 1'b1;
            leak_addr <= init_count[7:0];
            leak1_enable <= !init_count[8];
            leak1_write <= 1'b1;
            init_count <= init_count + 9'd1;
            init_done <= init_count[8];
        end else if (trk_read) begin
            leak0_enable <= 1'b1;
            leak0_write <= 1'b0;
            leak_addr <= {trk_subband, trk_antenna};
            leak1_enable <= 1'b0;
            leak1_write <= 1'b0;
        end else if (q4_valid) begin
            leak0_enable <= !q4_second;
            leak0_write <= 1'b1;
            leak_addr <= {update_subband, q4_antenna};
            leak1_enable <= 1'b1;
            leak1_write <= q4_second;
        end else if (jac_active) begin
            leak0_enable <= 1'b1;
            leak0_write <= 1'b0;
            leak_addr <= {jac_subband, jac_row};
            leak1_enable <= 1'b1;
            leak1_write <= 1'b0;
        end else if (bus_start) begin
            leak0_enable <= !bus_second;
            leak0_write <= mem_write;
            leak_addr <= mem_addr[7:0];
            leak1_enable <= bus_second;
            leak1_write <= mem_write;
        end else begin
            leak0_enable <= 1'b0;
            leak0_write <= 1'b0;
            leak_addr <= mem_addr[7:0];
            leak1_enable <= 1'b0;
            leak1_write <= 1'b0;
        end
    end

    assign leak0_addr = leak_addr;
    assign leak1_addr = leak_addr;

    // write data, one register for both memories, taken only in a write cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= 64'd0;
        end else if (!init_done) begin
            write_data <= 64'd0;
        end else if (q4_valid) begin
            write_data <= {g_new[3], g_new[2], g_new[1], g_new[0]};
        end else begin
            write_data <= mem_wdata;
        end
    end

    assign leak0_wdata = write_data;
    assign leak1_wdata = write_data;

    // register-port answer
    wire bus_read_start;
    reg  bus_issued;
    reg  bus_read_wait;
    reg  bus_read_ack;
    reg  bus_from_second;

    assign bus_read_start = bus_start && !mem_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_issued <= 1'b0;
            bus_read_wait <= 1'b0;
            bus_read_ack <= 1'b0;
            bus_from_second <= 1'b0;
            mem_ack <= 1'b0;
        end else begin
            bus_issued <= bus_read_start;
            bus_read_wait <= bus_issued;
            bus_read_ack <= bus_read_wait;
            mem_ack <= (bus_start && mem_write) || bus_read_wait;
            if (bus_read_start) begin
                bus_from_second <= bus_second;
            end
        end
    end

    assign mem_rdata = !bus_read_ack ? 64'd0 : bus_from_second ? capture1 : capture0;

endmodule
