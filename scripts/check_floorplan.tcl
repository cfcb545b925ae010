# Floorplan and scan targets on the placed design; exits 1 on a miss

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check: setting $name is not given"
    }
    return $::env($name)
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc pass {message} {
    puts "pass $message"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

if {[catch {
    read_lef [setting TECH_LEF]
    read_lef [setting SC_LEF]
    foreach lef [setting ADDITIONAL_LEFS] {
        read_lef $lef
    }

    # utilization at the floorplan
    foreach file [list [setting FLOORPLAN_DEF] [setting PLACE_DEF]] {
        if {![file readable $file]} {
            error "check: $file is missing"
        }
    }
    read_def [setting FLOORPLAN_DEF]
    set block [ord::get_db_block]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * $used / $core_area}]
    set target [setting CORE_UTILIZATION]
    if {abs($utilization - $target) > 1.0} {
        fail [format "utilization at the floorplan %.2f%%, target %s%% +-1" $utilization $target]
    } else {
        pass [format "utilization at the floorplan %.2f%%" $utilization]
    }
    odb::dbChip_destroy [[ord::get_db] getChip]

    # the placed design from here on
    read_def [setting PLACE_DEF]
    set block [ord::get_db_block]
    lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
    lassign [box_microns [$block getDieArea]] die_left die_bottom die_right die_top

    # outline: 1.5 wide to 1 high
    set ratio [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
    if {abs($ratio - [setting CORE_ASPECT_RATIO]) > 0.015 * [setting CORE_ASPECT_RATIO]} {
        fail [format "core width over height %.3f, target %s with the long side south" $ratio [setting CORE_ASPECT_RATIO]]
    } else {
        pass [format "core %.1f x %.1f um, width over height %.3f" \
            [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $ratio]
    }

    # macros: placement, orientation, and the side their pins face
    set expected {
        u_eig_rx  R0   north south
        u_eig_tx  R0   north south
        u_leak0   MX   middle north
        u_leak1   MX   middle north
        u_weights MX   south north
        u_history MX   south north
        u_taps0   R270 east  west
        u_taps1   R270 east  west
        u_taps2   R90  east  east
        u_taps3   R90  east  east
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != [llength $expected] / 4} {
        fail "[llength $macros] macros placed, [expr {[llength $expected] / 4}] expected"
    }
    foreach {name orient edge facing} $expected {
        set matches [lmap inst $macros {expr {[string match "*$name.*" [$inst getName]] ? $inst : [continue]}}]
        if {[llength $matches] != 1} {
            fail "[llength $matches] macros match $name"
            continue
        }
        set inst [lindex $matches 0]
        lassign [box_microns [$inst getBBox]] left bottom right top
        if {[$inst getOrient] ne $orient} {
            fail "$name is [$inst getOrient], planned $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$name is [$inst getPlacementStatus], not fixed"
        }
        switch $edge {
            north { set on_edge [expr {abs($top - $core_top) < 1.0}] }
            south { set on_edge [expr {abs($bottom - $core_bottom) < 1.0}] }
            east { set on_edge [expr {$right > $core_right - 300}] }
            middle { set on_edge [expr {$bottom > $core_bottom + 200 && $top < $core_top - 200}] }
        }
        if {!$on_edge} {
            fail "$name is not placed $edge"
        }
        # side of the signal pins against the macro's centre
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                set sum_x [expr {$sum_x + [microns $x]}]
                set sum_y [expr {$sum_y + [microns $y]}]
                incr count
            }
        }
        set dx [expr {$sum_x / $count - ($left + $right) / 2}]
        set dy [expr {$sum_y / $count - ($bottom + $top) / 2}]
        if {abs($dx) > abs($dy)} {
            set side [expr {$dx > 0 ? "east" : "west"}]
        } else {
            set side [expr {$dy > 0 ? "north" : "south"}]
        }
        if {$side ne $facing} {
            fail "$name has its pins facing $side, planned $facing"
        } else {
            pass "$name [$inst getOrient], placed $edge, pins facing $side"
        }
    }

    # halos: no cell within MACRO_HALO of a macro, and macros apart
    set halo [setting MACRO_HALO]
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_microns [$inst getBBox]] left bottom right top
        foreach macro $macros {
            lassign [box_microns [$macro getBBox]] macro_left macro_bottom macro_right macro_top
            if {$right > $macro_left - $halo + 0.01 && $left < $macro_right + $halo - 0.01
                && $top > $macro_bottom - $halo + 0.01 && $bottom < $macro_top + $halo - 0.01} {
                if {$inside < 5} {
                    fail "[$inst getName] lies within $halo um of [$macro getName]"
                }
                incr inside
                break
            }
        }
    }
    if {$inside} {
        fail "$inside cells lie in macro halos"
    } else {
        pass "no cell within $halo um of a macro"
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            lassign [box_microns [$first getBBox]] a_left a_bottom a_right a_top
            lassign [box_microns [$second getBBox]] b_left b_bottom b_right b_top
            set gap_x [expr {max($b_left - $a_right, $a_left - $b_right)}]
            set gap_y [expr {max($b_bottom - $a_top, $a_bottom - $b_top)}]
            if {max($gap_x, $gap_y) < 2 * $halo - 0.01} {
                fail [format "%s and %s are %.1f um apart, less than two halos" \
                    [$first getName] [$second getName] [expr {max($gap_x, $gap_y)}]]
            }
        }
    }

    # pin sides
    proc pin_side {bterm} {
        lassign [box_microns [$bterm getBBox]] left bottom right top
        upvar die_left die_left die_bottom die_bottom die_right die_right die_top die_top
        set x [expr {($left + $right) / 2}]
        set y [expr {($bottom + $top) / 2}]
        set distances [list [expr {$x - $die_left}] west [expr {$die_right - $x}] east \
            [expr {$y - $die_bottom}] south [expr {$die_top - $y}] north]
        set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
        return $best
    }
    set misplaced 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match rxs_* $name] || $name in {rx_clk rx_rst_n}} {
            set want west
        } elseif {[string match txs_* $name] || $name in {tx_clk tx_rst_n}} {
            set want east
        } else {
            set want south
        }
        set side [pin_side $bterm]
        if {$side ne $want} {
            fail "port $name is on the $side edge, planned $want"
            incr misplaced
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                    fail "port $name is on $layer"
                }
            }
        }
    }
    if {!$misplaced} {
        pass "every port on its planned edge"
    }
    set clock_x [lindex [box_microns [[$block findBTerm core_clk] getBBox]] 0]
    if {$clock_x - $die_left > 0.05 * ($die_right - $die_left)} {
        fail [format "core_clk lies %.1f um from the southwest corner" [expr {$clock_x - $die_left}]]
    } else {
        pass [format "core_clk %.1f um from the southwest corner" [expr {$clock_x - $die_left}]]
    }
    foreach {clock reset} {core_clk core_rst_n rx_clk rx_rst_n tx_clk tx_rst_n cfg_clk cfg_rst_n} {
        lassign [box_microns [[$block findBTerm $clock] getBBox]] a_left a_bottom
        lassign [box_microns [[$block findBTerm $reset] getBBox]] b_left b_bottom
        set distance [expr {abs($a_left - $b_left) + abs($a_bottom - $b_bottom)}]
        if {$distance > 10.0} {
            fail [format "%s lies %.1f um from %s" $reset $distance $clock]
        }
    }

    # routing layers: no signal below Metal1 or above Metal5
    set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    set lowest [lsearch $layers [setting MIN_ROUTING_LAYER]]
    set highest [lsearch $layers [setting MAX_ROUTING_LAYER]]
    if {$lowest < 0 || $highest != 4 || $lowest > $highest} {
        fail "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], planned within Metal1 to Metal5 up to Metal5"
    } else {
        pass "signals route on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], pins reached on Metal1"
    }

    # scan chains, traced back from each scan output
    # Repairs may size a scan flop up, so any cell with a scan data pin counts.
    proc is_scan_flop {inst} {
        return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
    }
    # Follows a clock pin back through buffers, gates and the functional
    # input of each test mux to its port, once for each clock net.
    proc clock_port {inst} {
        set net [[$inst findITerm [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set key [$net getName]
        if {![info exists ::clock_ports($key)]} {
            set ::clock_ports($key) [clock_source $net]
        }
        return $::clock_ports($key)
    }
    proc clock_source {net} {
        for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                return ""
            }
            set master [$driver getMaster]
            set next [expr {[$master findMTerm CLK] ne "NULL" ? "CLK" : [$master findMTerm A0] ne "NULL" ? "A0" : "A"}]
            set net [[$driver findITerm $next] getNet]
        }
        return ""
    }
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return ""
    }
    set all_flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            incr all_flops
        }
    }
    set lengths {}
    set chained 0
    for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "scan_out\[$chain\] is missing"
            continue
        }
        set net [$port getNet]
        set flops {}
        set lockups 0
        set ended 0
        set domain ""
        set last_domain ""
        for {set step 0} {$step < 100000} {incr step} {
            if {[llength [$net getBTerms]] && [string match "scan_in*" [[lindex [$net getBTerms] 0] getName]]
                && [driver_of $net] eq ""} {
                set ended 1
                break
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[is_scan_flop $inst]} {
                set here [clock_port $inst]
                if {[llength $flops] && $here ne $domain && !$lockups_since} {
                    fail "chain $chain passes from $here to $domain at [$inst getName] without a lockup latch"
                }
                set domain $here
                set lockups_since 0
                lappend flops $inst
                set net [[$inst findITerm SCD] getNet]
            } elseif {[$master findMTerm GATE_N] ne "NULL"} {
                incr lockups
                set lockups_since 1
                set net [[$inst findITerm D] getNet]
            } elseif {[$master findMTerm A] ne "NULL" && [llength [$master getMTerms]] <= 4} {
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
            if {$net eq "NULL"} {
                break
            }
        }
        if {!$ended || ![llength $flops]} {
            fail "chain $chain does not reach a scan input"
            continue
        }
        set last [lindex $flops 0]
        set first [lindex $flops end]
        foreach {end inst} [list first $first last $last] {
            if {[clock_port $inst] ne "core_clk"} {
                fail "chain $chain has its $end flop [$inst getName] on [clock_port $inst]"
            }
        }
        # The last flop must not be a synchronizer's first stage: its data
        # comes straight from another domain or from a port.
        set data [[$last findITerm D] getNet]
        if {$data ne "NULL"} {
            set source [driver_of $data]
            if {[llength [$data getBTerms]]
                || ($source ne "" && [is_scan_flop [$source getInst]]
                    && [clock_port [$source getInst]] ne [clock_port $last])} {
                fail "chain $chain ends on [$last getName], a synchronizer's first stage"
            }
        }
        lappend lengths [llength $flops]
        incr chained [llength $flops]
        puts "chain $chain: [llength $flops] flops, $lockups lockup latches"
    }
    if {[llength $lengths] != [setting SCAN_CHAINS]} {
        fail "[llength $lengths] chains traced, [setting SCAN_CHAINS] planned"
    } elseif {[llength $lengths]} {
        set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
        set spread [expr {max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
        if {$spread > [setting SCAN_LENGTH_SPREAD]} {
            fail [format "chain lengths %s spread %.1f%% from their mean" $lengths [expr {100 * $spread}]]
        } else {
            pass [format "%d chains of %s flops, within %.2f%% of their mean" [llength $lengths] \
                [lsort -integer -unique $lengths] [expr {100 * $spread}]]
        }
    }
    if {$chained != $all_flops} {
        fail "$chained of $all_flops scan flops are on a chain"
    } else {
        pass "all $all_flops scan flops are on a chain"
    }
} message]} {
    fail "check could not run: $message"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: passed"
