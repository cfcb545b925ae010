# Functional ECO stages on the routed block; STAGE names the stage

set stage $::env(STAGE)
set out $::env(STAGE_DIR)
set flow $::env(PROJECT_ROOT)/flow
file mkdir $out
set_thread_count $::env(LAYOUT_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
if {$stage eq "route"} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
}

source $flow/scan.tcl
source $flow/eco_edits.tcl
source $::env(ECO_HOOKS)

proc save_stage {out name} {
    write_db $out/$name.odb
    write_def $out/$name.def
    write_verilog $out/$name.v
}

switch $stage {
    chains {
        read_db $::env(BASE_DB)
        eco_write_chains $out/chains.txt
    }
    target {
        # The new netlist with the base layout's scan cells and chains
        read_verilog $::env(ECO_NETLIST)
        link_design $::env(DESIGN_NAME)
        eco_pair_renamed_flops $out/chains.txt
        eco_scan_layer $out/chains.txt
        write_db $out/target.odb
    }
    patch {
        read_db $::env(BASE_DB)
        set ::clock_tree_built 1
        read_sdc $::env(FUNC_SDC)
        source $::env(SETRC_TCL)
        set_dont_use $::env(DONT_USE_CELLS)
        set block [ord::get_db_block]
        set base [eco_snapshot]

        # The router follows the nets that change from here on.
        remove_fillers
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
        foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -start_incremental

        # new netlist
        eco_take_netlist $::env(ECO_TARGET)
        eco_keep_base_cells $base
        eco_direct_gate_enables $base

        # new flops
        # Each new flop becomes a scan flop ahead of the nearest flop of its
        # clock domain, and takes the nearest leaf of its clock tree and of
        # the scan enable tree.
        eco_scan_new_flops $base
        eco_leaf_sinks $base
        eco_limit_fanout $base

        # legal places for the new cells only
        eco_legalize $base

        # Nets whose pins changed or moved lose their wires and are routed
        # again; the rest keep theirs.
        set rerouted [eco_release_wires $base]
        puts "eco: $rerouted nets to route again"
        global_route -end_incremental -congestion_report_file $out/congestion.rpt

        eco_report $base $out/patch.changes
        save_stage $out patch
    }
    route {
        read_db $::env(PATCH_DB)
        set ::clock_tree_built 1
        read_sdc $::env(FUNC_SDC)
        source $::env(SETRC_TCL)
        set_dont_use $::env(DONT_USE_CELLS)
        source $::env(ROUTE_HOOKS)

        # detailed route of the released nets
        set_thread_count $::env(ROUTE_THREADS)
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -output_drc $out/route_drc.rpt -verbose 1
        route_close "after the ECO route"

        # antennas on the new wires
        set antenna_rounds 0
        while {[set antenna_nets [check_antennas]] > 0 && $antenna_rounds < $::env(ANTENNA_ROUNDS)} {
            puts "eco: $antenna_nets antenna nets, repair round [incr antenna_rounds]"
            repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
            detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
                -output_drc $out/route_drc.rpt -verbose 1
            route_close "after antenna round $antenna_rounds"
        }
        check_antennas -report_file $out/antenna.rpt

        # timing, and repair only where the change left a miss
        eco_route_timing $out $::env(PATCH_CHANGES)
        route_check_wiring

        # fill
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement
        save_stage $out $::env(DESIGN_NAME)

        extract_parasitics -ext_model_file $out/slow_corner.rules
        write_spef $out/route.spef
        read_spef $out/route.spef
        report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/route.setup.rpt
        report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $out/route.hold_fast.rpt
        report_worst_slack -max -digits 3 > $out/route.summary
        report_worst_slack -min -digits 3 >> $out/route.summary
        report_tns -digits 3 >> $out/route.summary
        report_design_area >> $out/route.summary
    }
    default {
        error "unknown stage $stage"
    }
}
