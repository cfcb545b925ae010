# jijiga_fbc: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of about 31,500 cells
cells = 63000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, all mutually asynchronous
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# scan shift on the core clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# receive stream, west
[[timing.port]]
name = "rxs_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# transmit stream, east
[[timing.port]]
name = "txs_*"
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

# packet port, south
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# supervisor stop handshake, south
[[timing.port]]
name = "sup_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# gain word to the RF front end, south
[[timing.port]]
name = "rf_*"
modes = ["func"]
output_ns = [0.0, 4.3]

# scan chains, south
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload: core cycles between accepted vectors
[[goal]]
figure = "bench_vector_cycles"
max = 36

# core cycles for one refresh of all 64 subbands' weights (100 us)
[[goal]]
figure = "bench_refresh_cycles"
max = 11750

# outline sized at 53% starting utilization from the area-recovered netlist:
# 2,666.88 x 1,787.94 um
[[goal]]
figure = "die_area_um2"
max = 4769000
