# Router's own commands in the route stage

# The detailed router can stop with a few markers left; a further call goes
# on from its own wires.
proc route_close {when} {
    set markers [finish_route]
    puts "route: $markers markers $when"
    return $markers
}

# The sign-off extracts once with the kit's nominal rules and the cuts at the
# technology LEF's resistance, then takes every capacitance 1.12 times at the
# slow corner and 0.88 times at the fast one. The repair extracts the same way.
# The platform's RC script sets the cuts to a tenth of the LEF's values, so
# they are set back here.
proc lef_cut_resistance {} {
    set ohms {}
    set layer ""
    set lef [open $::env(TECH_LEF)]
    while {[gets $lef line] >= 0} {
        regsub {#.*} $line "" line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\M} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> value]} {
            dict set ohms $layer $value
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $lef
    return $ohms
}

# copy of the nominal rules with the coupling and fringe capacitance scaled;
# the resistance tables stay as they are
proc corner_rules {scale path} {
    set nominal [open $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]
    set corner [open $path w]
    set table ""
    set number {[-+0-9.eE]+}
    while {[gets $nominal line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
        } elseif {$table ne "RESOVER"
                  && [regexp "^($number) ($number) ($number) ($number)\$" $line -> distance coupling fringe resistance]} {
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
        }
        puts $corner $line
    }
    close $nominal
    close $corner
    return $path
}

# Hold is repaired on the fast corner's wires first, then setup and limits on
# the slow corner's. Each round is routed and extracted again, and undone if
# it loses.
proc route_repair_timing {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistance] {
        [$tech findLayer $layer] setResistance $ohms
    }
    set fast [corner_rules $::env(ROUTED_FAST_CAPACITANCE) $::env(STAGE_DIR)/fast_corner.rules]
    set slow [corner_rules $::env(ROUTED_SLOW_CAPACITANCE) $::env(STAGE_DIR)/slow_corner.rules]
    set report [list -output_drc $::env(STAGE_DIR)/route_drc.rpt]
    repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args [list -ext_model_file $fast] \
        -route_args $report
    repair_routed_timing -skip_hold -setup_margin $::env(ROUTED_SETUP_MARGIN) -extract_args [list -ext_model_file $slow] \
        -route_args $report
}

# opens, dead ends and rings by metal alone
proc route_check_wiring {} {
    check_wiring -verbose
}
