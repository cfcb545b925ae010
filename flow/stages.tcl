# Layout stages; STAGE names the stage, which reads the one before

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

# From the tree on, hold and removal are repaired at the fast corner too.
if {$stage eq "timing_view"} {
    # One corner a session, or the fast view would take the slow corner's
    # clock-to-output.
    foreach lib $::env(VIEW_LIB_FILES) {
        read_liberty $lib
    }
} elseif {$stage in {cts shift_hold route}} {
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

proc save_stage {out name} {
    write_db $out/$name.odb
    write_def $out/$name.def
    write_verilog $out/$name.v
}

proc report_stage {out name} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $out/$name.hold.rpt
    if {[info exists ::clock_tree_built]} {
        report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $out/$name.hold_fast.rpt
        report_checks -path_delay max -group_path_count 1 -format end -digits 3 -corner slow > $out/$name.summary
        report_checks -path_delay min -group_path_count 1 -format end -digits 3 -corner slow >> $out/$name.summary
        report_checks -path_delay min -group_path_count 1 -format end -digits 3 -corner fast >> $out/$name.summary
        report_worst_slack -max -digits 3 >> $out/$name.summary
        report_worst_slack -min -digits 3 >> $out/$name.summary
        report_tns -digits 3 >> $out/$name.summary
        report_design_area >> $out/$name.summary
        return
    }
    report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $out/$name.summary
    report_checks -path_delay min -group_path_count 1 -format end -digits 3 >> $out/$name.summary
    report_worst_slack -max -digits 3 >> $out/$name.summary
    report_worst_slack -min -digits 3 >> $out/$name.summary
    report_tns -digits 3 >> $out/$name.summary
    report_design_area >> $out/$name.summary
}

switch $stage {
    floorplan {
        read_verilog $::env(NETLIST)
        link_design $::env(DESIGN_NAME)
        read_sdc $::env(FUNC_SDC)
        source $flow/floorplan.tcl
        source $flow/macros.tcl
        source $flow/scan.tcl
        scan_swap_flops
        source $flow/pins.tcl
        source $flow/pdn.tcl
        save_stage $out floorplan
        report_design_area > $out/floorplan.summary
    }
    place {
        read_db $::env(FLOORPLAN_DB)
        read_sdc $::env(FUNC_SDC)
        source $::env(SETRC_TCL)
        set_dont_use $::env(DONT_USE_CELLS)
        set_placement_padding -global -right $::env(CELL_PAD_IN_SITES)

        # The SRAMs' constant pins run along their edges, behind the halo, so
        # each pin gets a tie cell of its own rather than one long net. This
        # comes first, because placement buffers long nets, ties too.
        repair_tie_fanout -separation $::env(TIE_SEPARATION) sg13g2_tiehi/L_HI
        repair_tie_fanout -separation $::env(TIE_SEPARATION) sg13g2_tielo/L_LO

        global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.85 \
            -density $::env(PLACE_DENSITY)
        source $flow/scan.tcl
        scan_enable_tree

        estimate_parasitics -placement
        repair_design
        detailed_placement
        estimate_parasitics -placement
        # A copied register would be on no chain and in no RTL.
        repair_timing -setup -copy_registers off
        detailed_placement

        # chains, on the repaired placement
        scan_stitch_chains

        # port buffers
        # Every switching port meets a buffer of its own. Test mode is a
        # constant in the func constraints, so it is buffered by hand.
        buffer_ports -buffer_cell $::env(PORT_BUFFER)
        insert_buffer -net test_mode -buffer_cell $::env(PORT_BUFFER) \
            -buffer_name test_mode_buffer -net_name test_mode_buffered
        detailed_placement
        estimate_parasitics -placement
        repair_design
        detailed_placement
        source $flow/sram_outputs.tcl
        buffer_far_sram_outputs $::env(SRAM_OUTPUT_REACH) $::env(PORT_BUFFER)
        check_placement

        # every supply pin must reach the grid
        check_power_grid -net VDD
        check_power_grid -net VSS

        estimate_parasitics -placement
        save_stage $out place
        report_stage $out place
    }
    groute {
        read_db $::env(PLACE_DB)
        read_sdc $::env(FUNC_SDC)
        source $::env(SETRC_TCL)
        source $flow/groute.tcl
        estimate_parasitics -global_routing
        save_stage $out groute
        report_stage $out groute
    }
    cts {
        read_db $::env(PLACE_DB)
        read_sdc $::env(FUNC_SDC)
        source $::env(SETRC_TCL)
        set_dont_use $::env(DONT_USE_CELLS)
        source $flow/cts.tcl
        save_stage $out cts
        report_stage $out cts
    }
    shift_hold {
        # In shift every domain runs on the core clock pin, so the crossings,
        # which have no hold check in function mode, need one here.
        read_db $out/cts.odb
        set ::clock_tree_built 1
        read_sdc $::env(SHIFT_SDC)
        source $::env(SETRC_TCL)
        set_dont_use $::env(DONT_USE_CELLS)
        estimate_parasitics -placement
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
        detailed_placement
        check_placement
        estimate_parasitics -placement
        save_stage $out cts
        report_stage $out shift_hold
    }
    route {
        read_db $::env(CTS_DB)
        set ::clock_tree_built 1
        read_sdc $::env(FUNC_SDC)
        source $::env(SETRC_TCL)
        set_dont_use $::env(DONT_USE_CELLS)
        source $flow/route.tcl
        save_stage $out $::env(DESIGN_NAME)
        # timing on the extracted wires, which reach the timer through SPEF
        # The slow corner's wires, as the routed repair left them, so setup
        # reads as the sign-off's; hold at the fast corner reads a little
        # better here than there.
        extract_parasitics -ext_model_file $out/slow_corner.rules
        write_spef $out/route.spef
        read_spef $out/route.spef
        report_stage $out route
    }
    handoff {
        read_db $::env(FINAL_DB)
        set name $::env(DESIGN_NAME)

        # Every layer the block routes on is closed whole. The LEF script
        # then opens TopMetal1, which holds only the supply straps.
        write_abstract_lef -bloat_occupied_layers $out/$name.raw.lef

        # supply straps on Metal5 and TopMetal1, for the abstract's pins
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set channel [open $out/supply_straps.txt w]
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        continue
                    }
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni {Metal5 TopMetal1}} {
                        continue
                    }
                    puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $net_name $layer \
                        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                }
            }
        }
        close $channel

        write_verilog $out/$name.v
        write_verilog -include_pwr_gnd $out/$name.supply.v
    }
    timing_view {
        # One mode and one corner a session, from constraints without port
        # drivers, which the model would count into every arc.
        read_db $::env(FINAL_DB)
        read_sdc $::env(VIEW_SDC)
        read_spef $::env(VIEW_SPEF)
        set view $::env(DESIGN_NAME)_$::env(VIEW_MODE)_$::env(VIEW_CORNER)
        write_timing_model -library_name $view -cell_name $::env(DESIGN_NAME) $out/$view.lib
    }
    default {
        error "unknown stage $stage"
    }
}
