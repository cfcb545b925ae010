# Memories in three rows and two tap columns, pins toward their users

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set halo $::env(MACRO_HALO)
set corridor $::env(MACRO_CORRIDOR)

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}

proc find_memory {memories pattern} {
    set found [lsearch -all -inline -glob [lmap inst $memories {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "macros: [llength $found] memories match $pattern"
    }
    return [lindex $found 0]
}

proc master_size {memories name} {
    foreach inst $memories {
        if {[$inst getName] eq $name} {
            set master [$inst getMaster]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
        }
    }
}

set eig_rx [find_memory $memories *u_eig_rx.*]
set eig_tx [find_memory $memories *u_eig_tx.*]
set leak0 [find_memory $memories *u_leak0.*]
set leak1 [find_memory $memories *u_leak1.*]
set weights [find_memory $memories *u_weights.*]
set history [find_memory $memories *u_history.*]
lassign [master_size $memories $eig_rx] row_width eig_height
lassign [master_size $memories $leak0] - leak_height
lassign [master_size $memories $weights] - weights_height

# row columns
set west_x [expr {$core_left + $::env(MACRO_WEST_SPACE)}]
set east_x [expr {$west_x + $row_width + $corridor}]

# Channel J (refresh engine, tracker) lies between the top and middle rows,
# channel C (lanes, scheduler, stream FIFOs) between the middle and bottom rows.
set free_height [expr {$core_top - $core_bottom - $eig_height - $leak_height - $weights_height}]
set channel_j [expr {$free_height * $::env(CHANNEL_J_SHARE)}]
set top_y [expr {$core_top - $eig_height}]
set middle_y [expr {$top_y - $channel_j - $leak_height}]

# top row
place_macro -macro_name $eig_rx -location [list $west_x $top_y] -orientation R0
place_macro -macro_name $eig_tx -location [list $east_x $top_y] -orientation R0

# middle row, drawn apart to widen the corridor where it passes between
# their pin edges
set spread $::env(MIDDLE_ROW_SPREAD)
place_macro -macro_name $leak0 -location [list [expr {$west_x - $spread}] $middle_y] -orientation MX
place_macro -macro_name $leak1 -location [list [expr {$east_x + $spread}] $middle_y] -orientation MX

# bottom row
place_macro -macro_name $weights -location [list $west_x $core_bottom] -orientation MX
place_macro -macro_name $history -location [list $east_x $core_bottom] -orientation MX

# Tap memories stand upright at the east edge. R90 turns the pin edge east
# and R270 west, so the west column takes R90 and the east column R270 for
# both columns to face the tap channel between them.
set taps0 [find_memory $memories *u_taps0.*]
set taps1 [find_memory $memories *u_taps1.*]
set taps2 [find_memory $memories *u_taps2.*]
set taps3 [find_memory $memories *u_taps3.*]
lassign [master_size $memories $taps0] tap_length tap_depth
set tap_east_x [expr {$core_right - $tap_depth}]
set tap_west_x [expr {$tap_east_x - $::env(TAP_CHANNEL) - $tap_depth}]
set tap_upper_y [expr {$core_top - $tap_length}]
if {$tap_west_x - $east_x - $row_width < 2 * $halo} {
    error "macros: tap columns overlap the rows by [expr {2 * $halo - ($tap_west_x - $east_x - $row_width)}] um"
}
if {$tap_upper_y - $core_bottom - $tap_length < 2 * $halo} {
    error "macros: tap memories leave no channel between them"
}
place_macro -macro_name $taps2 -location [list $tap_west_x $tap_upper_y] -orientation R90
place_macro -macro_name $taps3 -location [list $tap_west_x $core_bottom] -orientation R90
place_macro -macro_name $taps0 -location [list $tap_east_x $tap_upper_y] -orientation R270
place_macro -macro_name $taps1 -location [list $tap_east_x $core_bottom] -orientation R270

foreach inst $memories {
    $inst setPlacementStatus FIRM
}

# The corridor beside the middle row carries every wire between channels J
# and C, so cells may fill only 20% of it there and near its mouths.
set blockage [odb::dbBlockage_create $block [expr {round(($west_x + $row_width - $spread) * $dbu)}] \
    [expr {round(($middle_y - 3 * $halo) * $dbu)}] [expr {round(($east_x + $spread) * $dbu)}] \
    [expr {round(($middle_y + $leak_height + 3 * $halo) * $dbu)}]]
$blockage setMaxDensity 20

# halos
cut_rows -halo_width_x $halo -halo_width_y $halo

puts [format "macros: channel J %.1f um, channel C %.1f um, tap channel %.1f um" \
    $channel_j [expr {$middle_y - $core_bottom - $weights_height}] $::env(TAP_CHANNEL)]
