# jijiga_fbc functional mode

set core_period 8.51
set stream_period 16.276
set cfg_period 40.0

# core clock, entering at the southwest corner
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# receive stream clock
create_clock -name rx_clk -period $stream_period [get_ports rx_clk]
set_clock_uncertainty -setup 0.45 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# transmit stream clock
create_clock -name tx_clk -period $stream_period [get_ports tx_clk]
set_clock_uncertainty -setup 0.45 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

# supervisor clock
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 1.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode is tied low in the application, so every domain runs on its own
# pin through its test clock mux and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# receive stream, west
set rx_inputs [get_ports {rxs_valid rxs_sof rxs_subband* rxs_data*}]
set rx_outputs [get_ports rxs_ready]
set rx_reference [at_mean_arrival rx_clk]
set_input_delay {*}$rx_reference -max 7.3 $rx_inputs
set_input_delay {*}$rx_reference -min 0.0 $rx_inputs
set_output_delay {*}$rx_reference -max 7.3 $rx_outputs
set_output_delay {*}$rx_reference -min 0.0 $rx_outputs

# transmit stream, east
set tx_inputs [get_ports txs_ready]
set tx_outputs [get_ports {txs_valid txs_sof txs_subband* txs_data*}]
set tx_reference [at_mean_arrival tx_clk]
set_input_delay {*}$tx_reference -max 8.1 $tx_inputs
set_input_delay {*}$tx_reference -min 0.0 $tx_inputs
set_output_delay {*}$tx_reference -max 8.1 $tx_outputs
set_output_delay {*}$tx_reference -min 0.0 $tx_outputs

# packet port and supervisor stop, south
set cfg_inputs [get_ports {pkt_in_valid pkt_in_data* pkt_out_ready sup_stop_req}]
set cfg_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data* sup_stop_ack}]
set cfg_reference [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_reference -max 16.0 $cfg_inputs
set_input_delay {*}$cfg_reference -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_reference -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_reference -min 0.0 $cfg_outputs

# gain word to the RF front end, south
set rf_outputs [get_ports {rf_gain* rf_gain_valid}]
set core_reference [at_mean_arrival core_clk]
set_output_delay {*}$core_reference -max 4.3 $rf_outputs
set_output_delay {*}$core_reference -min 0.0 $rf_outputs

# reset pins
# Resets assert asynchronously and each one is released through a
# synchronizer in its own domain. The bound makes an assertion reach every
# first stage within one core period.
set reset_pins [get_ports {core_rst_n rx_rst_n tx_rst_n cfg_rst_n}]
set_max_delay $core_period -from $reset_pins
# Release is retimed by the synchronizers, so no hold check applies at the pins.
set_false_path -hold -from $reset_pins

# scan pins, south
# The chains do not shift in the application: scan_en is held low and the
# scan data pins carry nothing, so they have no budget in this mode. One core
# period bounds them, which also holds the scan_en buffer tree to the core
# clock for the tester's switch from shift to capture.
set scan_inputs [get_ports {scan_en scan_in*}]
set_max_delay $core_period -from $scan_inputs
set_max_delay $core_period -to [get_ports scan_out*]
# The tester changes these pins only between clock pulses.
set_false_path -hold -from $scan_inputs
set_false_path -hold -to [get_ports scan_out*]

# crossings between the asynchronous clocks
# The stream crossings carry Gray-coded pointers with their FIFO words. The
# bound of one core period keeps a pointer and its word within one sample of
# the faster clock.
foreach other {rx_clk tx_clk} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $other]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $other] -to [get_clocks core_clk]
}
# The packet crossing holds its word while a toggle passes a two-stage
# synchronizer. Two core periods bound it.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The supervisor request is a lone level into a synchronizer, and its input
# delay already holds the supervisor's 16 ns and the mean cfg tree latency.
# One core period on top of those bounds only how late the stop is seen.
set_max_delay [expr {16.0 + $core_period}] -ignore_clock_latency -from [get_ports sup_stop_req] -to [get_clocks core_clk]
# The clocks are unrelated, so a hold check between them means nothing.
foreach other {rx_clk tx_clk cfg_clk} {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
    set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
}
