# Clock-tree insertion, skew and fanout per clock at the slow corner; exits 1 on a miss

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check: setting $name is not given"
    }
    return $::env($name)
}

set failures {}
set lines {}
proc fail {message} {
    lappend ::failures $message
    say "FAIL $message"
}
proc say {line} {
    lappend ::lines $line
    puts $line
}

# insertion and skew in ns; TREE_TARGETS replaces any clock's pair
set targets {
    core_clk {3.0 0.6}
    rx_clk   {2.7 0.5}
    tx_clk   {2.7 0.5}
    cfg_clk  {2.7 0.5}
}
if {[info exists ::env(TREE_TARGETS)]} {
    set targets [dict merge $targets $::env(TREE_TARGETS)]
}

# IHP's fanout limit, clock nets included
set max_fanout [expr {[info exists ::env(TREE_MAX_FANOUT)] ? $::env(TREE_MAX_FANOUT) : 8}]

# Follows the clock from its port through buffers, gates and muxes, as far as
# the clock itself propagates in this mode, and returns {net fanout} pairs.
# Fanout counts the input pins and output ports on the net.
proc tree_nets {clock_name port} {
    set block [ord::get_db_block]
    set queue [list [get_nets [[[$block findBTerm $port] getNet] getName]]]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set db_net [sta::sta_to_db_net $net]
        set loads 0
        foreach bterm [$db_net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        lappend found [get_full_name $net] $loads
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                if {$clock_name ni [lmap clock [get_property $output clocks] {get_name $clock}]} {
                    continue
                }
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

if {[catch {
    set layout [setting TREE_DEF]
    set report [setting TREE_REPORT]
    set parasitics [expr {[info exists ::env(TREE_PARASITICS)] ? $::env(TREE_PARASITICS) : "extract"}]
    if {$parasitics ni {extract placement}} {
        error "check: TREE_PARASITICS is $parasitics, not extract or placement"
    }
    if {![file readable $layout]} {
        error "check: $layout is missing"
    }
    set started [clock seconds]

    read_lef [setting TECH_LEF]
    read_lef [setting SC_LEF]
    foreach lef [setting ADDITIONAL_LEFS] {
        read_lef $lef
    }
    foreach lib [setting SLOW_LIB_FILES] {
        read_liberty $lib
    }
    read_def $layout
    set block [ord::get_db_block]

    # Extraction needs the routed wires, which a DEF before routing lacks.
    if {$parasitics eq "extract"} {
        set routed 0
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                set routed 1
                break
            }
        }
        if {!$routed} {
            error "check: $layout has no routed signal wires to extract"
        }
    }

    # constraints after the tree, propagated clocks
    source [setting SETRC_TCL]
    set ::clock_tree_built 1
    read_sdc [setting FUNC_SDC]
    set_propagated_clock [all_clocks]

    # parasitics
    if {$parasitics eq "extract"} {
        # The extraction stays in the database until it is read back as SPEF.
        extract_parasitics -ext_model_file [setting PLATFORM_DIR]/IHP_rcx_patterns.rules
        set spef [file rootname $report].spef
        write_spef $spef
        read_spef $spef
        set wires "extracted with the kit's rules"
    } else {
        estimate_parasitics -placement
        set wires "estimated from placement"
    }
    # Pin properties read the timing graph without building it.
    sta::find_timing

    # sinks: register and latch clock pins, and every SRAM clock pin
    set sinks [all_registers -clock_pins]
    foreach sram [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*" *] {
        foreach pin [get_pins -of_objects $sram] {
            if {[sta::Pin_port_name $pin] in {A_CLK B_CLK}} {
                lappend sinks $pin
            }
        }
    }
    set sinks [lsort -unique $sinks]

    # arrivals by clock
    # Insertion is the late arrival of the rising clock edge at the sink, less
    # its arrival at the port. An inverted path would add half a period, so it
    # shows as a miss rather than passing unseen.
    set unclocked {}
    set shared {}
    set arrivals {}
    foreach pin $sinks {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {[llength $clocks] > 1} {
            lappend shared "[get_full_name $pin] ([lmap clock $clocks {get_name $clock}])"
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival] || ![string is double -strict $early] || abs($arrival) > 1e6} {
            error "check: no arrival at [get_full_name $pin]"
        }
        dict lappend arrivals [get_name [lindex $clocks 0]] \
            [list $arrival $early [get_full_name $pin] [get_property $pin slew_max_rise]]
    }

    say "[$block getName] clock trees against the specification, sections Clocks (tree insertion and skew) and Targets (clock trees)"
    say "layout $layout, slow corner (1.08 V, 125 C), wires $wires"
    say "insertion is the late clock arrival at each sink with the func constraints' derates, skew the spread of those arrivals"
    say ""

    # one section per clock
    set names [lmap clock [all_clocks] {get_name $clock}]
    foreach name [dict keys $targets] {
        if {$name ni $names} {
            fail "$name has a target but no clock in the constraints"
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set port [get_full_name [lindex [$clock sources] 0]]
        say $name
        if {![dict exists $targets $name]} {
            fail "$name has no target"
            say ""
            continue
        }
        lassign [dict get $targets $name] insertion_target skew_target
        if {![dict exists $arrivals $name]} {
            fail "$name reaches no sink"
            say ""
            continue
        }
        set source [get_property [sta::get_port_pin_error pin [get_ports $port]] arrival_max_rise]
        set ordered [lsort -real -index 0 [dict get $arrivals $name]]
        lassign [lindex $ordered 0] lowest_arrival - lowest_pin
        lassign [lindex $ordered end] highest_arrival - highest_pin
        set lowest [expr {$lowest_arrival - $source}]
        set highest [expr {$highest_arrival - $source}]
        set skew [expr {$highest - $lowest}]
        set earliest [tcl::mathfunc::min {*}[lmap entry $ordered {lindex $entry 1}]]
        set spread [expr {$highest_arrival - $earliest}]

        set nets [tree_nets $name $port]
        set worst_net ""
        set worst 0
        set over 0
        foreach {net loads} $nets {
            if {$loads > $worst} {
                set worst $loads
                set worst_net $net
            }
            if {$loads > $max_fanout} {
                incr over
            }
        }
        lassign [lindex [lsort -real -index 3 $ordered] end] - - slew_pin slew
        set sram_pins [llength [lsearch -all -regexp [lmap entry $ordered {lindex $entry 2}] {/[AB]_CLK$}]]

        say [format "  sinks          %d (%d SRAM clock pins)" [llength $ordered] $sram_pins]
        say [format "  insertion min  %.3f ns at %s" $lowest $lowest_pin]
        say [format "  insertion max  %.3f ns at %s" $highest $highest_pin]
        say [format "  skew           %.3f ns (%.3f ns with early arrivals for the minimum)" $skew $spread]
        say [format "  worst slew     %.3f ns at %s" $slew $slew_pin]
        say [format "  tree nets      %d, worst fanout %d on %s, %d over %d" [expr {[llength $nets] / 2}] \
            $worst $worst_net $over $max_fanout]
        say [format "  target         insertion %.2f ns, skew %.2f ns, fanout %d" $insertion_target $skew_target $max_fanout]
        set misses {}
        if {$highest > $insertion_target} {
            lappend misses "insertion"
        }
        if {$skew > $skew_target} {
            lappend misses "skew"
        }
        if {$worst > $max_fanout} {
            lappend misses "fanout"
        }
        if {[llength $misses]} {
            say "  result         MISS ([join $misses {, }])"
            lappend failures "$name misses [join $misses {, }]"
        } else {
            say "  result         PASS"
        }
        say ""
    }

    # sinks outside every tree
    foreach {what pins} [list "reached by no clock" $unclocked "reached by more than one clock" $shared] {
        if {[llength $pins]} {
            fail "[llength $pins] sinks $what, first [lindex $pins 0]"
        }
    }
    say "[llength $sinks] sinks, [expr {[clock seconds] - $started}] s"
} message]} {
    fail "check could not run: $message"
}

if {[llength $failures]} {
    say "tree_report: [llength $failures] failures"
} else {
    say "tree_report: passed"
}
if {[info exists report]} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
}
exit [expr {[llength $failures] > 0}]
