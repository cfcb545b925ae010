# Edits of the ECO: scan chains, tree sinks, legal places and released wires

# A buffer here is any cell with one input A and one output X (delay cells
# too), an inverter one with A and Y.
proc eco_is_buffer {master {output X}} {
    if {[$master findMTerm A] eq "NULL" || [$master findMTerm $output] eq "NULL"} {
        return 0
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    return [expr {$signals == 2}]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# What feeds a scan input, back through buffers and inverter pairs: {flop
# INST}, {lockup INST} or {start INST} for the delay cell behind scan_in.
proc eco_scan_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq "NULL"} {
            error "eco: scan path ends on no net"
        }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            error "eco: scan net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set kind ""
        if {[$master findMTerm SCD] ne "NULL"} {
            set kind flop
        } elseif {[$master getName] eq $::env(SCAN_LOCKUP)} {
            set kind lockup
        } elseif {[string match scan_in_delay_* [$inst getName]]} {
            set kind start
        }
        if {$kind ne ""} {
            if {$inverted} {
                error "eco: scan path from [$inst getName] is inverted"
            }
            return [list $kind $inst]
        }
        if {[eco_is_buffer $master Y]} {
            set inverted [expr {!$inverted}]
        } elseif {![eco_is_buffer $master]} {
            error "eco: scan path through [$inst getName] ([$master getName])"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco: scan path too long at [$net getName]"
}

# Chains of the base layout, from each scan_out back to its scan_in, written
# in shift order: one line a flop or lockup latch.
proc eco_write_chains {path} {
    set block [ord::get_db_block]
    set channel [open $path w]
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set items {}
        set source [eco_scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        while {[lindex $source 0] ne "start"} {
            lassign $source kind inst
            if {$kind eq "flop"} {
                lappend items [list flop [$inst getName] [[$inst getMaster] getName]]
                set source [eco_scan_source [[$inst findITerm SCD] getNet]]
            } else {
                set tie [[eco_driver [[$inst findITerm RESET_B] getNet]] getInst]
                lappend items [list lockup [$inst getName] [$tie getName]]
                set source [eco_scan_source [[$inst findITerm D] getNet]]
            }
        }
        puts $channel "chain $chain [[lindex $source 1] getName] [llength $items]"
        foreach item [lreverse $items] {
            puts $channel [join [concat [list $chain] $item] "\t"]
        }
    }
    close $channel
}

proc eco_net_of {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$iterm getNet]
}

# Net that drives nothing, with the cells that drove only it
proc eco_remove_dead {net} {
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
        eco_remove_dead $input
    }
}

# The base layout's scan cells and chains, rebuilt on the new netlist with
# the same names and masters, so that only the change differs.
proc eco_scan_layer {path} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findBTerm scan_en]
    if {[$scan_enable getNet] eq "NULL"} {
        $scan_enable connect [odb::dbNet_create $block scan_en]
    }
    set scan_enable [$scan_enable getNet]
    set swapped 0
    set missing {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain delay_name count]} {
            # chain start: delay cell behind scan_in
            set port [$block findBTerm "scan_in\[$chain\]"]
            if {[$port getNet] eq "NULL"} {
                $port connect [odb::dbNet_create $block "scan_in_net_$chain"]
            }
            set delay [odb::dbInst_create $block [$db findMaster $::env(SCAN_IN_DELAY)] $delay_name]
            set source [odb::dbNet_create $block "scan_in_first_$chain"]
            [$delay findITerm A] connect [$port getNet]
            [$delay findITerm X] connect $source
            set previous ""
            set ends($chain) {}
            continue
        }
        lassign [split $line "\t"] chain kind name other
        if {$kind eq "flop"} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend missing $name
                continue
            }
            set nets {}
            foreach pin {D CLK RESET_B Q} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block [$db findMaster $other] $name]
            dict for {pin net} $nets {
                if {$net ne "NULL"} {
                    [$inst findITerm $pin] connect $net
                }
            }
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $source
            set source [eco_net_of $inst Q "${name}_scan_q"]
            set previous $inst
            incr swapped
        } else {
            if {$previous eq ""} {
                error "eco: lockup $name has no flop before it"
            }
            set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP)] $name]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] $other]
            set high [odb::dbNet_create $block "${name}_high"]
            set held [odb::dbNet_create $block "${name}_q"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $source
            [$latch findITerm Q] connect $held
            set source $held
        }
        set ends($chain) $source
    }
    close $channel

    # chain ends: a buffer from the last flop to scan_out, in place of the tie
    foreach chain [lsort -integer [array names ends]] {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL"} {
            eco_remove_dead $old
        }
        set net [odb::dbNet_create $block "scan_out_net_$chain"]
        $port connect $net
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $ends($chain)
        [$buffer findITerm X] connect $net
    }
    puts "eco: $swapped flops of the base chains swapped, [llength $missing] gone from the netlist"
    foreach name $missing {
        puts "eco: flop $name of the base chains is not in the new netlist"
    }
}

# Synthesis names a register after its kind ($_DFF_PN0_, $_SDFF_PP0_ and so
# on), so a register whose reset changes kind comes with another name. It
# takes the base's name again, so that it keeps its place and its position on
# the chain.
proc eco_register_stem {name} {
    regsub {\$_[A-Z0-9_]*$} $name "" stem
    return $stem
}

proc eco_pair_renamed_flops {path} {
    set block [ord::get_db_block]
    set base_names {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] chain kind name other
        if {$kind eq "flop"} {
            dict set base_names $name 1
        }
    }
    close $channel
    set stems {}
    foreach name [dict keys $base_names] {
        if {[$block findInst $name] eq "NULL"} {
            dict lappend stems [eco_register_stem $name] $name
        }
    }
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set stem [eco_register_stem $name]
        if {[dict exists $base_names $name] || $stem eq $name || ![dict exists $stems $stem]} {
            continue
        }
        set old [dict get $stems $stem]
        if {[llength $old] != 1} {
            error "eco: register $name matches [llength $old] base registers"
        }
        $inst rename [lindex $old 0]
        dict unset stems $stem
        incr renamed
        puts "eco: register $name takes the base's name [lindex $old 0]"
    }
    return $renamed
}

# A cell that pairs by name keeps the base's master and place. The new
# netlist names the RTL's own instances with the master the RTL gives, where
# the base's repair may have resized them.
proc eco_keep_base_cells {base} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set kept 0
    foreach inst [$block getInsts] {
        if {[eco_is_new $base $inst]} {
            continue
        }
        lassign [dict get $base cells [$inst getName]] master x y
        set changed 0
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
            set changed 1
        }
        if {[$inst getLocation] ne [list $x $y]} {
            $inst setLocation $x $y
            set changed 1
        }
        if {$changed} {
            incr kept
            puts "eco: [$inst getName] keeps the base's $master at $x $y"
        }
    }
    return $kept
}

# The take-on keeps old cells wherever they still give the right signal, so
# a clock gate whose enable now comes straight from a register can keep an
# inverter pair in front of it. In capture, where test_mode holds the root
# gate open, such a pair would be seen by no pattern. A clock gate's enable
# that is a register's output through an even number of inverters, one of
# them new, is taken from the register itself, and the inverters go.
proc eco_direct_gate_enables {base} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GATE] ne "NULL" && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            lappend gates $inst
        }
    }
    set direct 0
    foreach inst $gates {
        set gate [$inst findITerm GATE]
        set net [$gate getNet]
        set inversions 0
        set new 0
        while {$net ne "NULL" && [llength [eco_loads $net]] == 1} {
            set driver [eco_driver $net]
            if {$driver eq "" || ![eco_is_buffer [[$driver getInst] getMaster] Y]} {
                break
            }
            incr inversions
            incr new [eco_is_new $base [$driver getInst]]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$inversions == 0 || $inversions % 2 || !$new || $net eq "NULL"} {
            continue
        }
        set driver [eco_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] findMTerm CLK] eq "NULL"} {
            continue
        }
        set old [$gate getNet]
        $gate disconnect
        $gate connect $net
        eco_remove_dead $old
        incr direct
        puts "eco: [$inst getName]/GATE straight from [[$driver getInst] getName], $inversions inverters removed"
    }
    return $direct
}

# Cells with master and place, and nets with their pins, before the change
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets {}
    foreach net [$block getNets] {
        dict set nets [$net getName] [eco_net_pins $net]
    }
    return [dict create cells $cells nets $nets]
}

proc eco_net_pins {net} {
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc eco_is_new {base inst} {
    return [expr {![dict exists $base cells [$inst getName]]}]
}

proc eco_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# New flip-flops become scan flops, each put on the chain just ahead of the
# nearest scan flop of its clock domain.
proc eco_scan_new_flops {base} {
    set block [ord::get_db_block]
    set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set flops {}
    set scan_flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL"} {
            lappend scan_flops $inst
        } elseif {[eco_is_new $base $inst] && [$master findMTerm CLK] ne "NULL"
                  && [$master findMTerm Q] ne "NULL" && ![$master isBlock]} {
            lappend flops $inst
        }
    }
    foreach flop $flops {
        set name [$flop getName]
        set location [$flop getLocation]
        set nets {}
        foreach pin {D CLK RESET_B Q} {
            if {[[$flop getMaster] findMTerm $pin] eq "NULL"} {
                error "eco: new flop $name ([[$flop getMaster] getName]) has no pin $pin"
            }
            dict set nets $pin [[$flop findITerm $pin] getNet]
        }
        odb::dbInst_destroy $flop
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        $flop setLocation {*}$location
        $flop setPlacementStatus PLACED
        [$flop findITerm SCE] connect $scan_enable

        # nearest scan flop of the same clock port
        set domain [scan_clock_port $flop]
        set ranked [lsort -integer -index 0 [lmap other $scan_flops {list [eco_distance $flop $other] $other}]]
        set next ""
        foreach item $ranked {
            set other [lindex $item 1]
            if {[scan_clock_port $other] eq $domain} {
                set next $other
                break
            }
        }
        if {$next eq ""} {
            error "eco: no scan flop on $domain for $name"
        }
        set scan_in [[$next findITerm SCD] getNet]
        [$next findITerm SCD] disconnect
        [$flop findITerm SCD] connect $scan_in
        [$next findITerm SCD] connect [eco_net_of $flop Q "${name}_scan_q"]
        lappend scan_flops $flop
        puts "eco: new scan flop $name on $domain, ahead of [$next getName]"
    }
    return [llength $flops]
}

# Nets of the repeater tree that a net belongs to and that carry its value:
# up through buffers and inverters to the root, then every net below with the
# same number of inversions modulo two. A leaf drives something other than
# a repeater. The clock trees are built of inverters, the rest of buffers.
proc eco_repeater_output {inst} {
    set master [$inst getMaster]
    if {[eco_is_buffer $master]} {
        return [list X 0]
    }
    if {[eco_is_buffer $master Y]} {
        return [list Y 1]
    }
    return ""
}

proc eco_tree_leaves {net} {
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [eco_driver $net]
        if {$driver eq "" || [eco_repeater_output [$driver getInst]] eq ""} {
            break
        }
        set parity [expr {$parity ^ [lindex [eco_repeater_output [$driver getInst]] 1]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set leaves {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set repeater [eco_repeater_output $inst]
            if {$repeater ne ""} {
                lassign $repeater pin inverts
                set next [[$inst findITerm $pin] getNet]
                if {$next ne "NULL"} {
                    lappend nets [list $next [expr {$level ^ $inverts}]]
                }
            } else {
                incr sinks
            }
        }
        if {$sinks > 0 && $level == $parity} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

# A leaf that clocks only registers and SRAMs
proc eco_register_leaf {net} {
    foreach iterm [eco_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && [$master findMTerm Q] eq "NULL"} {
            return 0
        }
    }
    return 1
}

# Clock, reset and scan enable pins of the new flops move to the nearest
# leaf of their tree that has room under the kit's fanout limit. A clock
# leaf that also feeds a clock gate or a clock mux sits where another tree
# starts, a whole tree early, so a new flop takes only a leaf of registers
# and SRAMs, and at most ECO_LEAF_NEW_SINKS new flops (if not 0) share a
# leaf, since a leaf driver sized for its first sinks slows with each load.
# A new flop that lies further than ECO_LEAF_REACH (if not 0) from the
# leaf's driver moves beside it, since a long wire on a leaf would slow the
# clock at every sink of that leaf.
proc eco_leaf_sinks {base} {
    set block [ord::get_db_block]
    set reach [expr {$::env(ECO_LEAF_REACH) * [$block getDbUnitsPerMicron]}]
    set taken {}
    set moved 0
    foreach inst [$block getInsts] {
        if {![eco_is_new $base $inst] || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        foreach pin {CLK RESET_B SCE} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            set best ""
            set best_distance 0
            foreach leaf [eco_tree_leaves $net] {
                set candidate [lindex $leaf 0]
                set loads [llength [eco_loads $candidate]]
                if {$loads + ($candidate eq $net ? 0 : 1) > $::env(ECO_MAX_FANOUT)} {
                    continue
                }
                set driver [eco_driver $candidate]
                if {$driver eq "" || ($pin eq "CLK" && ![eco_register_leaf $candidate])} {
                    continue
                }
                if {$pin eq "CLK" && $::env(ECO_LEAF_NEW_SINKS) > 0 && [dict exists $taken $candidate]
                    && [dict get $taken $candidate] >= $::env(ECO_LEAF_NEW_SINKS)} {
                    continue
                }
                set distance [eco_distance $inst [$driver getInst]]
                if {$best eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best ne "" && $best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr moved
            }
            if {$pin eq "CLK" && $best ne ""} {
                dict incr taken $best
            }
            if {$pin eq "CLK" && $best ne "" && $reach > 0 && $best_distance > $reach} {
                $inst setLocation {*}[[[eco_driver $best] getInst] getLocation]
                puts "eco: [$inst getName] moves beside the driver of [$best getName]"
            }
            puts "eco: [$inst getName]/$pin on [[$iterm getNet] getName]"
        }
    }
    return $moved
}

# Loads of a net over the fanout limit
proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The new netlist hangs new loads on nets that may have been full. Such a
# load, unless it is a repeater, first moves to the nearest net of the same
# tree that has room; where none has, a buffer takes the new loads and, if
# need be, the old loads nearest them.
proc eco_limit_fanout {base} {
    set block [ord::get_db_block]
    set limit $::env(ECO_MAX_FANOUT)
    set moved 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set loads [eco_loads $net]
        if {[llength $loads] <= $limit} {
            continue
        }
        set name [$net getName]
        set before [expr {[dict exists $base nets $name] ? [dict get $base nets $name] : {}}]
        if {$before eq [eco_net_pins $net]} {
            continue
        }
        set new [lmap iterm $loads {expr {[eco_pin_name $iterm] in $before ? [continue] : $iterm}}]
        set old [lmap iterm $loads {expr {[eco_pin_name $iterm] in $before ? $iterm : [continue]}}]

        # siblings in the same tree
        set leaves [lmap leaf [eco_tree_leaves $net] {
            expr {[lindex $leaf 0] eq $net ? [continue] : [lindex $leaf 0]}
        }]
        set kept {}
        foreach iterm $new {
            # A repeater could land on a net below itself and close a loop.
            if {[llength [eco_loads $net]] <= $limit || [eco_repeater_output [$iterm getInst]] ne ""} {
                lappend kept $iterm
                continue
            }
            set best ""
            foreach candidate $leaves {
                set driver [eco_driver $candidate]
                if {$driver eq "" || [llength [eco_loads $candidate]] >= $limit} {
                    continue
                }
                set distance [eco_distance [$iterm getInst] [$driver getInst]]
                if {$best eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                lappend kept $iterm
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
        }

        # a buffer for what is left over
        set count [llength [eco_loads $net]]
        if {$count <= $limit} {
            continue
        }
        set take [lmap iterm $kept {expr {[$iterm getNet] eq $net ? $iterm : [continue]}}]
        set need [expr {$count - $limit + 1}]
        if {[llength $take] < $need} {
            lassign [eco_centre $take] x y
            set ranked [lsort -integer -index 0 [lmap iterm $old {
                lassign [[$iterm getInst] getLocation] ox oy
                list [expr {abs($ox - $x) + abs($oy - $y)}] $iterm
            }]]
            foreach item [lrange $ranked 0 [expr {$need - [llength $take] - 1}]] {
                lappend take [lindex $item 1]
            }
        }
        if {[llength $take] > $limit} {
            error "eco: $name needs more than one buffer ([llength $take] loads)"
        }
        lassign [eco_centre $take] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::env(ECO_FANOUT_BUFFER) -load_pins [lmap iterm $take {get_pins [eco_pin_name $iterm]}] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_fanout_buffer -net_name eco_fanout_net
        incr buffers
    }
    puts "eco: $moved new loads moved to a net of the same tree, $buffers fanout buffers"
}

proc eco_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Cells of the base hold their places while the new ones are legalized.
proc eco_legalize {base} {
    set block [ord::get_db_block]
    set held {}
    set new {}
    foreach inst [$block getInsts] {
        if {[eco_is_new $base $inst]} {
            if {![$inst isPlaced]} {
                error "eco: new cell [$inst getName] has no place"
            }
            $inst setPlacementStatus PLACED
            lappend new [$inst getName]
        } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    # The tree and the repairs placed cells without padding, so only the new
    # cells get it.
    set_placement_padding -right $::env(CELL_PAD_IN_SITES) -instances [get_cells $new]
    detailed_placement
    foreach item $held {
        lassign $item inst status
        $inst setPlacementStatus $status
    }
    check_placement
}

# Wires of nets whose pins changed, or whose cells are new or moved
proc eco_release_wires {base} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $base nets $name] || [dict get $base nets $name] ne [eco_net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set before [dict get $base cells [$inst getName]]
                if {[lrange $before 1 2] ne [$inst getLocation]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr count
        }
    }
    return $count
}

# Cells added, removed, resized and moved against the base; fill is put
# back by the route stage, so it is left out here.
proc eco_report {base path} {
    set block [ord::get_db_block]
    set channel [open $path w]
    set seen {}
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set seen $name 1
        if {![dict exists $base cells $name]} {
            puts $channel "added\t$name\t[[$inst getMaster] getName]"
            dict incr counts added
            continue
        }
        lassign [dict get $base cells $name] master x y
        if {$master ne [[$inst getMaster] getName]} {
            puts $channel "resized\t$name\t$master\t[[$inst getMaster] getName]"
            dict incr counts resized
        }
        if {[list $x $y] ne [$inst getLocation]} {
            puts $channel "moved\t$name\t$x $y\t[$inst getLocation]"
            dict incr counts moved
        }
    }
    dict for {name cell} [dict get $base cells] {
        if {![dict exists $seen $name] && [lindex $cell 0] ni $::env(FILL_CELLS)} {
            puts $channel "removed\t$name\t[lindex $cell 0]"
            dict incr counts removed
        }
    }
    close $channel
    puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed,\
        [dict get $counts resized] resized, [dict get $counts moved] moved"
}

# Cells of the base, which the routed repair may neither size nor move
proc eco_hold_base {changes held} {
    set block [ord::get_db_block]
    set added {}
    set channel [open $changes]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] kind name
        if {$kind eq "added"} {
            dict set added $name 1
        }
    }
    close $channel
    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $added [$inst getName]] || [[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            continue
        }
        if {$held} {
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                incr count
            }
        } else {
            $inst setDoNotTouch 0
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    return $count
}

# Setup on the slow corner's wires and hold on the fast one's. Where the
# change left less than the ECO's setup margin or missed hold, the routed
# repair runs on the new cells and nets alone.
proc eco_route_timing {out changes} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistance] {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file [corner_rules $::env(ROUTED_FAST_CAPACITANCE) $out/fast_corner.rules]
    write_spef $out/check_fast.spef
    read_spef $out/check_fast.spef
    set hold [sta::worst_slack -min]
    extract_parasitics -ext_model_file [corner_rules $::env(ROUTED_SLOW_CAPACITANCE) $out/slow_corner.rules]
    write_spef $out/check_slow.spef
    read_spef $out/check_slow.spef
    set setup [sta::worst_slack -max]
    file delete $out/check_fast.spef $out/check_slow.spef
    puts [format "eco: routed setup %.3f ns, hold %.3f ns" $setup $hold]
    if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < 0} {
        puts "eco: [eco_hold_base $changes 1] cells of the base held for the routed repair"
        set ::env(ROUTED_SETUP_MARGIN) $::env(ECO_SETUP_MARGIN)
        route_repair_timing
        route_close "after timing repair"
        eco_hold_base $changes 0
    }
}
