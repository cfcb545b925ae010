# Router's own commands in the route stage

# The detailed router can stop with a few markers left; a further call goes
# on from its own wires.
proc route_close {when} {
    set markers [finish_route]
    puts "route: $markers markers $when"
}

# Setup and hold repair on extracted wires, each round routed and extracted
# again, and undone if it loses.
proc route_repair_timing {} {
    repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]
}

# opens, dead ends and rings by metal alone
proc route_check_wiring {} {
    check_wiring -verbose
}
