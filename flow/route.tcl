# Global and detailed route, antennas and fill

source $::env(ROUTE_HOOKS)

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
route_close "after the first route"

# antennas on the detailed routes
# The cure inside the router misses nets that only a later layer closes, so
# the check runs on the finished wires and each repair is routed again.
set antenna_rounds 0
while {[set antenna_nets [check_antennas]] > 0 && $antenna_rounds < $::env(ANTENNA_ROUNDS)} {
    puts "route: $antenna_nets antenna nets, repair round [incr antenna_rounds]"
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
    route_close "after antenna round $antenna_rounds"
}

# timing on extracted wires
# Setup and hold are repaired on the extraction of the routed wires, with the
# same hold margin as before the route.
route_repair_timing
set markers [route_close "after timing repair"]

# last markers
# A marker that the router gives up on is routed again from scratch: the
# wires of the nets it names are removed and the router starts them anew on
# their guides. The names come from the report of the last routing pass, and
# only when markers are left, since an older report names nets that are clean
# by now.
set marked {}
if {$markers > 0} {
    set report [open $::env(STAGE_DIR)/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        foreach source [regexp -all -inline {net:\S+} $line] {
            lappend marked [string range $source 4 end]
        }
    }
    close $report
    set marked [lsort -unique $marked]
}
if {[llength $marked]} {
    set block [ord::get_db_block]
    foreach name $marked {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route: [llength $marked] nets of the last markers routed again"
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
    route_close "after routing the marked nets again"
}
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
route_check_wiring

# fill
# Plain fill cells only, because the decap cells break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
