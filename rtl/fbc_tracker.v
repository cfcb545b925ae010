// Leakage tracker: averages G = <x q^H> per subband in the two leakage memories.
// For each vector it reads the four rows of its subband, correlates the
// received antennas with the probe sent PROBE_DELAY frames earlier (a sign
// pattern, so only adders), moves each entry 2^-k of the way to the new
// correlation and writes the rows back, one row per cycle. Between updates it
// gives the refresh engine four consecutive row reads and serves register-port
// access to memory selects 1 and 2. It also reports the diagonal's magnitude
// to the gain unit.
module fbc_tracker (
    input  wire         clk,
    input  wire         rst_n,
    output reg          init_done,

    // leakage memories
    output reg          leak0_enable,
    output reg          leak0_write,
    output reg  [7:0]   leak0_addr,
    output reg  [63:0]  leak0_wdata,
    input  wire [63:0]  leak0_rdata,
    output reg          leak1_enable,
    output reg          leak1_write,
    output reg  [7:0]   leak1_addr,
    output reg  [63:0]  leak1_wdata,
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

    // row pipeline: issue, wait, correlate, difference, write
    reg       q1_valid;
    reg [1:0] q1_antenna;
    reg [5:0] q1_subband;
    reg       q2_valid;
    reg [1:0] q2_antenna;
    reg [5:0] q2_subband;
    reg       q3_valid;
    reg [1:0] q3_antenna;
    reg [5:0] q3_subband;
    reg       q4_valid;
    reg [1:0] q4_antenna;
    reg [5:0] q4_subband;
    reg       q5_valid;
    reg [1:0] q5_antenna;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q1_valid <= 1'b0;
            q1_antenna <= 2'd0;
            q1_subband <= 6'd0;
            q2_valid <= 1'b0;
            q2_antenna <= 2'd0;
            q2_subband <= 6'd0;
            q3_valid <= 1'b0;
            q3_antenna <= 2'd0;
            q3_subband <= 6'd0;
            q4_valid <= 1'b0;
            q4_antenna <= 2'd0;
            q4_subband <= 6'd0;
            q5_valid <= 1'b0;
            q5_antenna <= 2'd0;
        end else begin
            q1_valid <= trk_read;
            q1_antenna <= trk_antenna;
            q1_subband <= trk_subband;
            q2_valid <= q1_valid;
            q2_antenna <= q1_antenna;
            q2_subband <= q1_subband;
            q3_valid <= q2_valid;
            q3_antenna <= q2_antenna;
            q3_subband <= q2_subband;
            q4_valid <= q3_valid;
            q4_antenna <= q3_antenna;
            q4_subband <= q3_subband;
            q5_valid <= q4_valid;
            q5_antenna <= q4_antenna;
        end
    end

    // correlation with the delayed probe: c[b] = x_a * conj(u_b), u_b = +-1 +-j
    wire [27:0] x_raw;
    reg  [15:0] x_re;
    reg  [15:0] x_im;

    assign x_raw = x[28*q1_antenna +: 28];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_re <= 16'd0;
            x_im <= 16'd0;
        end else if (q1_valid) begin
            x_re <= {{2{x_raw[13]}}, x_raw[13:0]};
            x_im <= {{2{x_raw[27]}}, x_raw[27:14]};
        end
    end

    reg [15:0] c_re [0:3];
    reg [15:0] c_im [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (b = 0; b < 4; b = b + 1) begin
                c_re[b] <= 16'd0;
                c_im[b] <= 16'd0;
            end
        end else if (q2_valid) begin
            for (b = 0; b < 4; b = b + 1) begin
                c_re[b] <= (trk_probe[2*b] ? -x_re : x_re) + (trk_probe[2*b+1] ? -x_im : x_im);
                c_im[b] <= (trk_probe[2*b] ? -x_im : x_im) - (trk_probe[2*b+1] ? -x_re : x_re);
            end
        end
    end

    // G' = G + ((c - G) >>> k)
    wire [15:0] g_old [0:7];
    wire [16:0] difference [0:7];
    reg  [16:0] step [0:7];
    reg  [15:0] g_held [0:7];

    assign g_old[0] = capture0[15:0];
    assign g_old[1] = capture0[31:16];
    assign g_old[2] = capture0[47:32];
    assign g_old[3] = capture0[63:48];
    assign g_old[4] = capture1[15:0];
    assign g_old[5] = capture1[31:16];
    assign g_old[6] = capture1[47:32];
    assign g_old[7] = capture1[63:48];

    genvar n;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_entry
            wire [15:0] c_part;

            assign c_part = n[0] ? c_im[n >> 1] : c_re[n >> 1];
            assign difference[n] = {c_part[15], c_part} - {g_old[n][15], g_old[n]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    step[n] <= 17'd0;
                    g_held[n] <= 16'd0;
                end else if (q3_valid) begin
                    step[n] <= $signed(difference[n]) >>> track_shift;
                    g_held[n] <= g_old[n];
                end
            end
        end
    endgenerate

    wire [15:0] g_new [0:7];

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_sum
            assign g_new[n] = g_held[n] + step[n][15:0];
        end
    endgenerate

    // diagonal magnitude |re G'[a][a]| + |im G'[a][a]| summed over the four rows
    reg  [15:0] diagonal_re;
    reg  [15:0] diagonal_im;
    reg  [18:0] level_sum;
    wire [15:0] magnitude_re;
    wire [15:0] magnitude_im;
    wire [18:0] level_next;

    always @(*) begin
        case (q5_antenna)
            2'd0: begin
                diagonal_re = leak0_wdata[15:0];
                diagonal_im = leak0_wdata[31:16];
            end
            2'd1: begin
                diagonal_re = leak0_wdata[47:32];
                diagonal_im = leak0_wdata[63:48];
            end
            2'd2: begin
                diagonal_re = leak1_wdata[15:0];
                diagonal_im = leak1_wdata[31:16];
            end
            default: begin
                diagonal_re = leak1_wdata[47:32];
                diagonal_im = leak1_wdata[63:48];
            end
        endcase
    end

    assign magnitude_re = diagonal_re[15] ? -diagonal_re : diagonal_re;
    assign magnitude_im = diagonal_im[15] ? -diagonal_im : diagonal_im;
    assign level_next = ((q5_antenna == 2'd0) ? 19'd0 : level_sum) + {3'd0, magnitude_re} + {3'd0, magnitude_im};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_sum <= 19'd0;
            leak_level <= 19'd0;
        end else if (q5_valid) begin
            level_sum <= level_next;
            if (q5_antenna == 2'd3) begin
                leak_level <= level_next;
            end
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

    // memory ports
    reg  [8:0] init_count;
    wire       bus_start;
    wire       bus_second;

    assign bus_start = bus_leak_go && mem_req && ((mem_sel == 4'd1) || (mem_sel == 4'd2)) && init_done;
    assign bus_second = mem_sel[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count <= 9'd0;
            init_done <= 1'b0;
            leak0_enable <= 1'b0;
            leak0_write <= 1'b0;
            leak0_addr <= 8'd0;
            leak0_wdata <= 64'd0;
            leak1_enable <= 1'b0;
            leak1_write <= 1'b0;
            leak1_addr <= 8'd0;
            leak1_wdata <= 64'd0;
        end else if (!init_done) begin
            leak0_enable <= !init_count[8];
            leak0_write <= 1'b1;
            leak0_addr <= init_count[7:0];
            leak0_wdata <= 64'd0;
            leak1_enable <= !init_count[8];
            leak1_write <= 1'b1;
            leak1_addr <= init_count[7:0];
            leak1_wdata <= 64'd0;
            init_count <= init_count + 9'd1;
            init_done <= init_count[8];
        end else if (trk_read) begin
            leak0_enable <= 1'b1;
            leak0_write <= 1'b0;
            leak0_addr <= {trk_subband, trk_antenna};
            leak1_enable <= 1'b1;
            leak1_write <= 1'b0;
            leak1_addr <= {trk_subband, trk_antenna};
        end else if (q4_valid) begin
            leak0_enable <= 1'b1;
            leak0_write <= 1'b1;
            leak0_addr <= {q4_subband, q4_antenna};
            leak0_wdata <= {g_new[3], g_new[2], g_new[1], g_new[0]};
            leak1_enable <= 1'b1;
            leak1_write <= 1'b1;
            leak1_addr <= {q4_subband, q4_antenna};
            leak1_wdata <= {g_new[7], g_new[6], g_new[5], g_new[4]};
        end else if (jac_active) begin
            leak0_enable <= 1'b1;
            leak0_write <= 1'b0;
            leak0_addr <= {jac_subband, jac_row};
            leak1_enable <= 1'b1;
            leak1_write <= 1'b0;
            leak1_addr <= {jac_subband, jac_row};
        end else if (bus_start) begin
            leak0_enable <= !bus_second;
            leak0_write <= mem_write;
            leak0_addr <= mem_addr[7:0];
            leak0_wdata <= mem_wdata;
            leak1_enable <= bus_second;
            leak1_write <= mem_write;
            leak1_addr <= mem_addr[7:0];
            leak1_wdata <= mem_wdata;
        end else begin
            leak0_enable <= 1'b0;
            leak0_write <= 1'b0;
            leak1_enable <= 1'b0;
            leak1_write <= 1'b0;
        end
    end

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
