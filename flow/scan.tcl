# Scan flops, chains and the scan enable tree

# Follows a clock pin back through buffers, gates and the functional input of
# each test mux to the port that clocks it.
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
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
        set next ""
        foreach pin {CLK A0 A} {
            if {[$master findMTerm $pin] ne "NULL"} {
                set next $pin
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [[$driver findITerm $next] getNet]
    }
    return ""
}

proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
    set port [$block findBTerm scan_en]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block scan_en]
    }
    set scan_enable [$port getNet]
    set swapped 0
    foreach register [all_registers -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $register]]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $::env(SCAN_FLOP)} {
            continue
        }
        foreach pin {D CLK RESET_B Q} {
            if {[$master findMTerm $pin] eq "NULL"} {
                error "scan: [$inst getName] ([$master getName]) has no pin $pin"
            }
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK RESET_B Q} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SCE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped for $::env(SCAN_FLOP)"
}

# A flop is a poor chain end if it is a synchronizer stage: its data comes
# from another domain, or its output feeds only the next flop's data pin.
proc scan_safe_end {inst domain_of} {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        return 1
    }
    set loads 0
    set flop_loads 0
    foreach iterm [$q getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            set name [[$iterm getMTerm] getName]
            if {$name eq "D" && [dict exists $domain_of [[$iterm getInst] getName]]} {
                incr flop_loads
            }
        }
    }
    if {$loads > 0 && $loads == $flop_loads} {
        return 0
    }
    set d [[$inst findITerm D] getNet]
    if {$d ne "NULL"} {
        if {[llength [$d getBTerms]]} {
            return 0
        }
        foreach iterm [$d getITerms] {
            set driver [[$iterm getInst] getName]
            if {[$iterm isOutputSignal] && [dict exists $domain_of $driver]
                && [dict get $domain_of $driver] ne [dict get $domain_of [$inst getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Orders cells in vertical bands across a strip, alternating up and down.
proc scan_serpentine {cells band} {
    set keyed {}
    foreach cell $cells {
        set x [[$cell getBBox] xMin]
        set y [[$cell getBBox] yMin]
        set column [expr {int($x / $band)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $cell]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_centre_x {cells} {
    set sum 0.0
    foreach cell $cells {
        set sum [expr {$sum + [[$cell getBBox] xCenter]}]
    }
    return [expr {$sum / [llength $cells]}]
}

# Removes a net that drives nothing, with the cells that drove only it (the
# tie, and the buffer that synthesis may put behind it), back to live logic.
# A dead net that keeps a port's name would be read as a second driver of
# the port.
proc scan_remove_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        scan_remove_dead $input
    }
}

proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set chains $::env(SCAN_CHAINS)
    set core_port core_clk
    set band [expr {40 * $dbu}]

    # flops by domain
    set domain_of {}
    set by_domain {}
    # Placement sizes some flops up, so every cell with a scan data pin counts.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        set port [scan_clock_port $inst]
        if {$port eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        dict set domain_of [$inst getName] $port
        dict lappend by_domain $port $inst
    }
    set total [dict size $domain_of]
    set length [expr {int(ceil(double($total) / $chains))}]
    dict for {port cells} $by_domain {
        puts "scan: [llength $cells] flops on $port"
    }

    # Flops of other domains go in pieces that fit inside one chain, with
    # core flops before and after each piece.
    set limit [expr {$length - 8}]
    set pieces {}
    dict for {port cells} $by_domain {
        if {$port eq $core_port} {
            continue
        }
        set ordered [scan_serpentine $cells $band]
        set count [expr {int(ceil(double([llength $ordered]) / $limit))}]
        set size [expr {int(ceil(double([llength $ordered]) / $count))}]
        for {set start 0} {$start < [llength $ordered]} {incr start $size} {
            lappend pieces [lrange $ordered $start [expr {$start + $size - 1}]]
        }
    }
    if {[llength $pieces] > $chains} {
        error "scan: [llength $pieces] foreign pieces for $chains chains"
    }

    # Chains run west to east, each piece in the chain nearest its place.
    set core_ordered [lmap item [lsort -real -index 0 [lmap cell [dict get $by_domain $core_port] {
        list [[$cell getBBox] xCenter] $cell
    }]] {lindex $item 1}]
    set xmin [[$block getCoreArea] xMin]
    set width [[$block getCoreArea] dx]
    set piece_of {}
    foreach piece [lsort -real -index 0 [lmap piece $pieces {list [scan_centre_x $piece] $piece}]] {
        lassign $piece x cells
        set want [expr {min($chains - 1, int(($x - $xmin) / $width * $chains))}]
        set best ""
        for {set chain 0} {$chain < $chains} {incr chain} {
            if {![dict exists $piece_of $chain]
                && ($best eq "" || abs($chain - $want) < abs($best - $want))} {
                set best $chain
            }
        }
        dict set piece_of $best $cells
    }

    # lengths differ by one flop at most
    set base [expr {$total / $chains}]
    set extra [expr {$total % $chains}]
    set start 0
    set lockups 0
    set latch_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP)]
    set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
    set delay_master [[ord::get_db] findMaster $::env(SCAN_IN_DELAY)]
    set core [$block getCoreArea]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$base + ($chain < $extra ? 1 : 0)}]
        set piece [expr {[dict exists $piece_of $chain] ? [dict get $piece_of $chain] : {}}]
        set core_count [expr {$size - [llength $piece]}]
        set core_cells [scan_serpentine [lrange $core_ordered $start [expr {$start + $core_count - 1}]] $band]
        incr start $core_count

        # last flop must not be a synchronizer stage
        for {set last [expr {[llength $core_cells] - 1}]} {$last > 0} {incr last -1} {
            if {[scan_safe_end [lindex $core_cells $last] $domain_of]} {
                break
            }
        }
        set core_cells [concat [lreplace $core_cells $last $last] [list [lindex $core_cells $last]]]
        set half [expr {[llength $core_cells] / 2}]
        if {[llength $piece]} {
            set tail [lindex $piece end]
            for {set last [expr {[llength $piece] - 1}]} {$last > 0} {incr last -1} {
                if {[scan_safe_end [lindex $piece $last] $domain_of]} {
                    break
                }
            }
            set piece [concat [lreplace $piece $last $last] [list [lindex $piece $last]]]
        }
        set order [concat [lrange $core_cells 0 [expr {$half - 1}]] $piece [lrange $core_cells $half end]]

        # stitch
        set previous ""
        set position 0
        foreach inst $order {
            set scan_in [[$inst findITerm SCD] getNet]
            if {$scan_in ne "NULL"} {
                [$inst findITerm SCD] disconnect
            }
            if {$previous eq ""} {
                # Chain start: a delay cell at the pin, because the tester
                # drives scan_in at the mean clock arrival and the first flop
                # may be clocked later than that.
                set port [$block findBTerm "scan_in\[$chain\]"]
                if {[$port getNet] eq "NULL"} {
                    $port connect [odb::dbNet_create $block "scan_in_net_$chain"]
                }
                set delay [odb::dbInst_create $block $delay_master "scan_in_delay_$chain"]
                set first_net [odb::dbNet_create $block "scan_in_first_$chain"]
                [$delay findITerm A] connect [$port getNet]
                [$delay findITerm X] connect $first_net
                [$inst findITerm SCD] connect $first_net
                set pin [$port getBBox]
                set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$delay getMaster] getWidth])}]
                set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$delay getMaster] getHeight])}]
                $delay setLocation $x $y
                $delay setPlacementStatus PLACED
                # Repairs see a plain buffer on a net with no hold check in
                # the func constraints and would take it out.
                $delay setDoNotTouch 1
            } else {
                set source [[$previous findITerm Q] getNet]
                if {$source eq "NULL"} {
                    set source [odb::dbNet_create $block "scan_q_${chain}_$position"]
                    [$previous findITerm Q] connect $source
                }
                if {[dict get $domain_of [$previous getName]] ne [dict get $domain_of [$inst getName]]} {
                    # Lockup latch on the launching clock, open while it is low.
                    set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$position"]
                    set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$position"]
                    set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$position"]
                    set latch_net [odb::dbNet_create $block "scan_lockup_q_${chain}_$position"]
                    [$tie findITerm L_HI] connect $tie_net
                    [$latch findITerm RESET_B] connect $tie_net
                    [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                    [$latch findITerm D] connect $source
                    [$latch findITerm Q] connect $latch_net
                    lassign [$previous getLocation] x y
                    foreach cell [list $latch $tie] {
                        $cell setLocation $x $y
                        $cell setPlacementStatus PLACED
                    }
                    set source $latch_net
                    incr lockups
                }
                [$inst findITerm SCD] connect $source
            }
            set previous $inst
            incr position
        }

        # chain end: a buffer from the last flop to scan_out, in place of the tie
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$port getNet]
        $port disconnect
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $port connect $out_net
        if {$old_net ne "NULL"} {
            scan_remove_dead $old_net
        }
        set source [[$previous findITerm Q] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_q_${chain}_end"]
            [$previous findITerm Q] connect $source
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $out_net
        lassign [$previous getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts "scan: chain $chain has [llength $order] flops, first [[lindex $order 0] getName], last [$previous getName]"
    }
    puts "scan: $chains chains, $lockups lockup latches"
}

# Splits sinks {iterm x y} into a number of groups of nearly equal size by
# halving the longer side of their box.
proc scan_split {sinks count} {
    if {$count <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    return [concat [scan_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [scan_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Buffers for the sinks below one net, each at the centre of its group. The
# number of groups fills the tree from the leaves, eight sinks to a buffer.
proc scan_buffer_level {net sinks} {
    set block [ord::get_db_block]
    set span 8
    while {$span * 8 < [llength $sinks]} {
        set span [expr {$span * 8}]
    }
    set count [expr {([llength $sinks] + $span - 1) / $span}]
    foreach group [scan_split $sinks $count] {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        set name "scan_enable_buffer_[incr ::scan_enable_count]"
        set master [[ord::get_db] findMaster [expr {[llength $group] > 8 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {[llength $group] > 8} {
            scan_buffer_level $output $group
        } else {
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $output
            }
        }
    }
}

# scan_en reaches every flop, so it gets a balanced tree of fan-out eight.
# Buffers and inverter pairs that placement has already put on the net are
# taken out first.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en] getNet]
    set sinks {}
    set nets [list [list $port_net 0]]
    set visited {}
    set removed 0
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        lappend visited $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output ""
            if {[llength [$master getMTerms]] == 4 && [$master findMTerm A] ne "NULL"} {
                foreach pin {X Y} {
                    if {[$master findMTerm $pin] ne "NULL"} {
                        set output $pin
                    }
                }
            }
            if {$output ne ""} {
                set next [[$inst findITerm $output] getNet]
                odb::dbInst_destroy $inst
                incr removed
                if {$next ne "NULL"} {
                    lappend nets [list $next [expr {$output eq "Y" ? !$inverted : $inverted}]]
                }
                continue
            }
            if {$inverted} {
                error "scan: [$inst getName] reads scan_en inverted"
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            lappend sinks [list $iterm [expr {int($x)}] [expr {int($y)}]]
        }
    }
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    foreach net $visited {
        if {$net ne $port_net && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
    set ::scan_enable_count 0
    scan_buffer_level $port_net $sinks
    puts "scan: scan_en tree of $::scan_enable_count buffers over [llength $sinks] pins, $removed earlier buffers taken out"
}
