# Top level settings of the compact derivative: release 2.2's top in the new chip's slot

source [file join [file dirname [file dirname [file normalize [info script]]]] top_lp settings.tcl]

# Outline
# The slot is 2,880 x 1,800 um. On the row grid that is 476 rows, a die of
# 2,880.00 x 1,799.28 um (1.6006:1). Each side is sized from its own cells
# and the routing demand across it (the plan, section Compact derivative of
# the 135 MHz part).
set die_width 2880.0
set die_rows 476
set west_strip 122.88
set channel 18.9
set south_margin 15.12

# East configuration queue
# The queue's entries, pointers and entry select stand in a fence beside
# their reader, the rate controller's SRAM data registers, so that only the
# registered write from the configuration decoder crosses the die. The
# placer keeps other cells out of a fence, so it leaves a corridor of
# 75 um on its west side for the east strip's cells and through wires.
set queue_fence {2760.0 1050.0 2870.4 1650.0}
set queue_cells {u_east_config.*}
set queue_select_depth 3

# Repair
# Hold is repaired with 0.1 ns in hand, as in release 2.1, and the routed
# repair finds its sites because the decap is sized from the switched charge.
set hold_margin 0.1

# Clock tree
# The builder's bound is well inside the 0.25 ns target, because routing
# and the gated branches add to the spread of the registers' arrivals.
set skew_limit 0.08
set skew_target 0.25
# Routing takes 0.07 to 0.18 ns off the SRAM clock advance that the tree
# stage sees here, against about 0.11 in release 2.2, because the
# registers' deeper tree gains more from its routed wires than the SRAMs'
# chains do. The tree therefore aims at 1.02 to 1.06 ns, to land within
# 0.82 to 0.97 ns once routed.
set clock_advance 1.02
set clock_advance_limit 1.06

# Development trials
# A trial run in a build folder of its own may set COMPACT_TRIAL to a file
# of settings that replace the ones above; release builds never set it.
if {[info exists ::env(COMPACT_TRIAL)]} {
    source $::env(COMPACT_TRIAL)
}
