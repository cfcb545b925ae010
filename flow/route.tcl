# Global and detailed route, antennas and fill

# Tree nets above the leaves run on the upper layers under their wide rule.
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
source $::env(PROJECT_ROOT)/flow/groute.tcl

# hold on the global routes
# The routed clock reaches the SRAMs later than the placement estimate said,
# so hold into their address and data pins is repaired again here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas on the global routes
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# fill
# Plain fill cells only, because the decap cells break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
