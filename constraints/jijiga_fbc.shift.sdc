# jijiga_fbc scan shift mode

set shift_period 40.0

# The tester shifts on the core clock pin. The test clock muxes put every
# other domain on it, and the root clock gate is forced open.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift runs with test mode and scan enable held high by the tester.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset pin inactive while it shifts, and the reset
# synchronizers pass the pins straight through in test mode.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n tx_rst_n cfg_rst_n}]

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

# scan chains, south
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 16.0 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 16.0 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]

# functional ports
# While the tester shifts, the streams, the packet port and the gain word
# carry nothing, so they have no budget in this mode. One shift period
# bounds their paths to and from the port registers.
set functional_inputs [get_ports {rxs_valid rxs_sof rxs_subband* rxs_data* txs_ready pkt_in_valid pkt_in_data* pkt_out_ready sup_stop_req}]
set functional_outputs [get_ports {rxs_ready txs_valid txs_sof txs_subband* txs_data* pkt_in_ready
    pkt_out_valid pkt_out_data* sup_stop_ack rf_*}]
set_max_delay $shift_period -from $functional_inputs
set_max_delay $shift_period -to $functional_outputs
# The tester holds these pins still while it shifts.
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
