# Clock trees, regional reset trees and repair behind the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root gate at the southwest corner
# The core tree starts at the root clock gate, so the gate stands next to the
# clock pin and the trunk starts from there.
set root_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*" *u_root_gate*]
if {[llength $root_gates] != 1} {
    error "cts: [llength $root_gates] root clock gates found"
}
set root_gate [$block findInst [get_full_name $root_gates]]
set core [$block getCoreArea]
set offset [expr {round($::env(CTS_ROOT_OFFSET) * $dbu)}]
$root_gate setLocation [expr {[$core xMin] + $offset}] [expr {[$core yMin] + $offset}]
$root_gate setPlacementStatus PLACED
detailed_placement
# Firm once legal, or later legalizing and the tree builder move it towards
# the middle of its sinks.
$root_gate setPlacementStatus FIRM

# tree settings
# IHP's Liberty sets a fanout limit of 8, which holds on clock nets too.
set_wire_rc -clock -layer Metal5
create_ndr -name clock_trunk -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *2}
set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)

clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# trunk rule
# Nets between tree buffers get the wide rule; nets into registers and SRAMs
# keep the default so that their pins stay reachable.
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets on the wide rule"

# timing behind the tree
# Port budgets follow the tree through at_mean_arrival, so the constraints
# are read again once the tree is there.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -copy_registers off
# The SRAMs ask close to a nanosecond of hold on address and data, and
# 0.1 ns of margin is what held at sign-off on this kit.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
