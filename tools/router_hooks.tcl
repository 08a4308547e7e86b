# Router commands of its own, behind the procs that the layout scripts call
# flow/setup.tcl sources this file from ROUTER_HOOKS (tools.mk). Another
# router needs only a file of its own with the same five procs.

# Hold repair up to the margin
# By default the router also pads ends that already meet the margin, which
# at the top put about 300 buffers on partition outputs with 0.34 ns in hand.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair on extracted parasitics of routed wires, routing again after each
# round, until hold has the margin and setup is met
proc repair_on_routes {hold_margin time_limit} {
    repair_routed_timing -rounds 2 -hold_margin $hold_margin \
        -hold_args {-hold_missed_only} -route_args [list -droute_time_limit $time_limit]
}

# Opens, shorts and dangling wires of the routed nets, as a count
proc wiring_faults {} {
    return [check_wiring]
}

# GDS of the level: the cells', SRAMs' and partitions' layouts are merged
# into it, and the SRAMs' empty filler cells are allowed.
proc write_layout_gds {path layer_map layouts blocks empty_cells} {
    write_gds -tech $layer_map -cells $layouts -blocks $blocks \
        -allow_empty $empty_cells $path
}

# Timing of the loaded parasitics, as the worst slack at one corner
proc corner_slack {side corner} {
    return [worst_slack -$side -scene $corner]
}
