# Port timing by interface, on the routed block or on its hand-off views in a wrapper; exits 1 when it cannot run

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "read_back: setting $name is not given"
    }
    return $::env($name)
}

# interfaces: {name mode inputs outputs}
set interfaces {
    rxs   func  {rxs_valid rxs_sof rxs_subband* rxs_data*} {rxs_ready}
    txs   func  {txs_ready} {txs_valid txs_sof txs_subband* txs_data*}
    pkt   func  {pkt_in_valid pkt_in_data* pkt_out_ready sup_stop_req} {pkt_in_ready pkt_out_valid pkt_out_data* sup_stop_ack}
    rf    func  {} {rf_gain* rf_gain_valid}
    reset func  {core_rst_n rx_rst_n tx_rst_n cfg_rst_n} {}
    scan  shift {scan_in*} {scan_out*}
}

# Worst slack of the paths from or to the ports; "none" where no path is constrained.
proc worst {direction ports delay} {
    if {![llength $ports]} {
        return -
    }
    set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    set slack [get_property [lindex $paths 0] slack]
    set ends [lmap path $paths {get_full_name [get_property $path endpoint]}]
    return [list [format %.3f $slack] [lindex $ends 0]]
}

set failed 0
if {[catch {
    set side [setting READ_SIDE]
    set mode [setting READ_MODE]
    set corner [setting READ_CORNER]
    set name [setting DESIGN_NAME]
    set started [clock seconds]

    read_lef [setting TECH_LEF]
    read_lef [setting SC_LEF]
    foreach lib [setting READ_LIBS] {
        read_liberty $lib
    }

    if {$side eq "block"} {
        # the routed block with this corner's extraction
        foreach lef [setting ADDITIONAL_LEFS] {
            read_lef $lef
        }
        read_def [setting READ_DEF]
        read_sdc [setting READ_SDC]
        read_spef [setting READ_SPEF]
    } elseif {$side eq "model"} {
        # the abstract and the timing view, one instance in a wrapper
        read_lef [setting READ_LEF]
        read_liberty [setting READ_MODEL]
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "read_back: the LEF has no macro $name"
        }
        set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
        set lib_pins [lsort [lmap pin [get_lib_pins $name/*] {get_name $pin}]]
        set lef_signals [lsearch -all -inline -not -regexp $lef_pins {^(VDD|VSS)$}]

        # wrapper with one port a block pin, from the netlist's declarations
        set channel [open [setting READ_NETLIST]]
        set declarations {}
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
                lappend declarations [list $direction [string trim $range] $port]
            } elseif {[llength $declarations] && [regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
                break
            }
        }
        close $channel
        if {![llength $declarations]} {
            error "read_back: no port declarations in [setting READ_NETLIST]"
        }
        set ports [lmap entry $declarations {lindex $entry 2}]
        set lef_bases [lsort -unique [lmap pin $lef_signals {regsub {\[\d+\]$} $pin {}}]]
        set missing [lmap port $ports {expr {$port in $lef_bases ? [continue] : $port}}]
        if {[llength $missing]} {
            error "read_back: ports without a LEF pin: $missing"
        }
        set unmatched [lmap pin $lib_pins {expr {$pin in $lef_pins || [regsub {\[\d+\]$} $pin {}] in $ports ? [continue] : $pin}}]
        if {[llength $unmatched]} {
            error "read_back: Liberty pins that are no port: $unmatched"
        }
        set wrapper [file rootname [setting READ_OUT]].wrapper.v
        set channel [open $wrapper w]
        puts $channel "module ${name}_wrapper ([join $ports {, }]);"
        foreach entry $declarations {
            lassign $entry direction range port
            puts $channel "  $direction [string trim "$range $port"];"
        }
        puts $channel "  $name u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $wrapper
        link_design ${name}_wrapper
        # The views' delay arcs carry no derate, so the constraints' 5% applies
        # to the block as to the top's own cells.
        read_sdc [setting READ_SDC]
    } else {
        error "read_back: READ_SIDE is $side, not block or model"
    }

    # figures by interface; min and max at each corner
    set lines {}
    foreach {interface interface_mode inputs outputs} $interfaces {
        if {$interface_mode ne $mode} {
            continue
        }
        set in_ports [get_ports -quiet $inputs]
        set out_ports [get_ports -quiet $outputs]
        foreach delay {max min} {
            foreach {direction ports} [list from $in_ports to $out_ports] {
                set found [worst $direction $ports $delay]
                if {$found eq "-"} {
                    continue
                }
                lassign $found slack end
                lappend lines [join [list $interface $corner $delay [expr {$direction eq "from" ? "in" : "out"}] $slack $end] \t]
            }
        }
    }

    # clock insertion at the register clock pins, on the routed block
    if {$side eq "block"} {
        sta::find_timing
        foreach clock [all_clocks] {
            set arrivals {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                # A register behind a test clock mux carries both clocks, and
                # the filter by clock also passes registers of other clocks.
                set pin_clocks [get_property $pin clocks]
                if {[llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne [get_name $clock]} {
                    continue
                }
                set value [get_property $pin arrival_max_rise]
                if {[string is double -strict $value] && abs($value) < 1e6} {
                    lappend arrivals $value
                }
            }
            if {![llength $arrivals]} {
                error "read_back: [get_name $clock] reaches no register"
            }
            set arrivals [lsort -real $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            lappend lines [join [list insertion $corner [get_name $clock] [llength $arrivals] \
                [format %.3f [lindex $arrivals 0]] [format %.3f $mean] [format %.3f [lindex $arrivals end]]] \t]
        }
    }

    set channel [open [setting READ_OUT] w]
    puts $channel [join $lines \n]
    close $channel
    puts "read_back: $side $mode $corner, [llength $lines] figures, [expr {[clock seconds] - $started}] s"
} message]} {
    puts "read_back: could not run: $message"
    set failed 1
}
exit $failed
