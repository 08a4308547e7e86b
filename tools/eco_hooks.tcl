# Router commands of its own for the functional ECO (flow/eco.tcl sources
# this file from ECO_HOOKS in flow/eco.mk). Kept apart from router_hooks.tcl
# so that release 1.0's layout stages keep their inputs.

# The loaded design takes on a new netlist. Cells that still serve stay
# where they are, new ones get a place nearby but not a legal one, and the
# count of nets whose pins changed comes back.
proc take_netlist {path} {
    return [update_netlist $path]
}

# Repair on the routed wires with a setup slack to aim for. The router's
# extraction in the session is nominal, so the aim carries the slow corner's
# extra wire capacitance.
proc repair_eco_routes {setup_margin hold_margin time_limit} {
    repair_routed_timing -rounds 2 -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args {-hold_missed_only} -route_args [list -droute_time_limit $time_limit]
}

# Partial placement blockages over regions given in microns, each capping
# the density of cells inside it; returns them, so that the caller can take
# them away again once the new cells are placed.
proc hold_off_regions {regions density} {
    set held {}
    foreach region $regions {
        lappend held [create_blockage -region $region -max_density $density]
    }
    return $held
}
