# Ports by side, clocks and resets fixed first

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc memory_box {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        }
    }
    error "pins: no memory matches $pattern"
}

# corridor and channel C
lassign [memory_box *u_weights.*] - - corridor_left weights_top
lassign [memory_box *u_history.*] corridor_right - - -
lassign [memory_box *u_leak0.*] - channel_c_top - -
set channel_c_middle [expr {($weights_top + $channel_c_top) / 2}]

# clocks and resets
place_pin -pin_name core_clk -layer Metal2 -location [list [expr {$die_left + 4}] $die_bottom] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer Metal2 -location [list [expr {$die_left + 6}] $die_bottom] -force_to_die_boundary
place_pin -pin_name cfg_clk -layer Metal2 -location [list [expr {$corridor_left + 4}] $die_bottom] -force_to_die_boundary
place_pin -pin_name cfg_rst_n -layer Metal2 -location [list [expr {$corridor_left + 6}] $die_bottom] -force_to_die_boundary
place_pin -pin_name rx_clk -layer Metal3 -location [list $die_left $channel_c_middle] -force_to_die_boundary
place_pin -pin_name rx_rst_n -layer Metal3 -location [list $die_left [expr {$channel_c_middle - 2}]] -force_to_die_boundary
place_pin -pin_name tx_clk -layer Metal3 -location [list $die_right $channel_c_middle] -force_to_die_boundary
place_pin -pin_name tx_rst_n -layer Metal3 -location [list $die_right [expr {$channel_c_middle - 2}]] -force_to_die_boundary

# receive stream, west
set_io_pin_constraint -pin_names [get_ports {rxs_*}] \
    -region [format "left:%.2f-%.2f" $weights_top $channel_c_top]

# transmit stream, east
set_io_pin_constraint -pin_names [get_ports {txs_*}] \
    -region [format "right:%.2f-%.2f" [expr {$die_bottom + 100}] [expr {$die_top - 100}]]

# packet port, supervisor, gain word and test, south
set_io_pin_constraint -pin_names [get_ports {pkt_* sup_* rf_* test_mode scan_*}] \
    -region [format "bottom:%.2f-%.2f" [expr {$corridor_left + 8}] [expr {$corridor_right - 2}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
