# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The core has no Metal5 straps: running parallel to the rails they cannot
# reach them, and near each one the rails' via stacks to TopMetal1 were
# left out (PDN-0179).
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch $::env(PDN_CORE_PITCH) -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Memories in rows keep their supply pins upright on Metal4, so east-west
# Metal5 straps cross them, and the core's TopMetal1 straps cross those.
define_pdn_grid -name memory_rows -macro -orient {R0 MX R180 MY} -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid memory_rows -layer Metal5 -width 2.0 -pitch $::env(PDN_MACRO_PITCH) -offset 5.0
add_pdn_connect -grid memory_rows -layers {Metal4 Metal5}
add_pdn_connect -grid memory_rows -layers {Metal5 TopMetal1}

# On the turned tap memories the supply bars lie east-west on Metal4, the
# way Metal5 runs, so each Metal5 strap is laid on top of a bar along its
# whole length. The bars repeat at a fixed pitch, VSS! and VDD! alternating,
# which sets the straps' pitch and offset in each orientation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_orients {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst getOrient] ni {R90 R270}} {
        continue
    }
    set orient [$inst getOrient]
    if {[dict exists $column_orients $orient]} {
        continue
    }
    set centres {}
    foreach net {VSS! VDD!} {
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "Metal4"} {
                    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $net]
                }
            }
        }
    }
    set centres [lsort -real -index 0 -unique $centres]
    set vdd [lsort -real [lmap item $centres {expr {[lindex $item 1] eq "VDD!" ? [lindex $item 0] : [continue]}}]]
    set pitch [expr {[lindex $vdd 1] - [lindex $vdd 0]}]
    set width [expr {double([$master getWidth]) / $dbu}]
    # R90 keeps the master's x as the new y; R270 counts it from the far end.
    set first [lindex $vdd 0]
    if {$orient eq "R270"} {
        set first [expr {$width - $first}]
    }
    set first [expr {fmod($first, $pitch)}]
    dict set column_orients $orient [list $first $pitch]
}

set strap_width 2.0
dict for {orient placement} $column_orients {
    lassign $placement first pitch
    define_pdn_grid -name memory_column_$orient -macro -orient $orient -cells {RM_IHPSG13_.*} -grid_over_boundary
    add_pdn_stripe -grid memory_column_$orient -layer Metal5 -width $strap_width -pitch $pitch \
        -spacing [expr {$pitch / 2 - $strap_width}] -offset [expr {$first - $strap_width / 2}] -starts_with POWER
    add_pdn_connect -grid memory_column_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid memory_column_$orient -layers {Metal5 TopMetal1}
}

pdngen
