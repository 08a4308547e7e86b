# Router commands of its own for the functional ECO (flow/eco.tcl sources
# this file from ECO_HOOKS in flow/eco.mk). Kept apart from router_hooks.tcl
# so that release 1.0's layout stages keep their inputs.

# The loaded design takes on a new netlist. Cells that still serve stay
# where they are, new ones get a place nearby but not a legal one, and the
# count of nets whose pins changed comes back.
proc take_netlist {path} {
    return [update_netlist $path]
}
