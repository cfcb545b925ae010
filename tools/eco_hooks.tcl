# Commands of laypnr's own in the ECO stages

# update_netlist keeps every cell and wire that still serves and places the
# new gates near their loads; registers pair by name.
proc eco_take_netlist {path} {
    set nets [update_netlist $path]
    puts "eco: the new netlist gives $nets nets other pins"
    return $nets
}
