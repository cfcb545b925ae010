# Buffers at far-reaching SRAM outputs

# An SRAM output may drive 64 fF, about 150 um of wire. Timing repair can put
# the first buffer of a read path next to its loads, hundreds of microns from
# the macro, so each output whose farthest load lies beyond the reach gets a
# buffer at its pin, kept under dont_touch.
proc buffer_far_sram_outputs {reach cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set farthest 0
            foreach load [$net getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                lassign [[$load getInst] getLocation] x y
                set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
            }
            if {$farthest <= $reach * $dbu} {
                continue
            }
            set name sram_out_buffer_$count
            set buffer [insert_buffer -net [$net getName] -buffer_cell $cell \
                -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net]
            incr count
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match sram_out_buffer_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts "sram outputs: $count buffered at the pin"
}
