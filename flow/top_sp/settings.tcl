# Top level settings of release 4.0: release 2.2's top in the second revision's slot

source [file join [file dirname [file dirname [file normalize [info script]]]] top_lp settings.tcl]

# Outline
# The slot is 2,600 x 1,625 um. On the site and row grid that is 5,416
# sites and 429 rows, a die of 2,599.68 x 1,621.62 um (1.6031:1). Each
# side is sized from its own cells, its hold repair and the routing demand
# across it. With the partitions 332.64 um high the north strip is only
# 219.24 um, and the west strip widens to 151.20 um to keep the west side,
# with the north strip's west half, no denser at placement than release
# 3.0's densest side.
set die_width 2599.68
set die_rows 429
set west_strip 151.2
set channel 18.9
set south_margin 15.12

# East configuration queue
# As in release 3.0: a fence of 110 um against the east edge, from the
# rate controller's SRAM data registers under the SRAMs down the strip,
# with a corridor beside it for the strip's other cells and wires.
set queue_fence {2479.68 880.0 2590.08 1480.0}
set queue_cells {u_east_config.*}
set queue_select_depth 3

# Repair
set hold_margin 0.1

# Clock tree
# The SRAM clock advance is aimed high here, because the trim on the
# routed top can take advance off with a buffer but can add it back only
# where the tree stage left a trim buffer.
set skew_limit 0.08
set skew_target 0.25
set clock_advance 1.02
set clock_advance_limit 1.06

# SRAM clock trim
# Routing moves each SRAM's advance from where the tree stage put it, by
# -0.08 to +0.05 ns in the trials of this outline, so it is trimmed on the
# routed top to within the 0.82 to 0.97 ns that the SRAMs need. A trim
# buffer moves an SRAM by about 0.125 ns at the slow corner, so the window
# is kept as wide as that, 0.01 ns inside the SRAMs' limits. The trim
# measures on the same extraction as the clock report.
set trim_low 0.83
set trim_high 0.96
set trim_buffer sg13g2_buf_2

# Development trials
# A trial run in a build folder of its own may set SP_TOP_TRIAL to a file
# of settings that replace the ones above; release builds never set it.
if {[info exists ::env(SP_TOP_TRIAL)]} {
    source $::env(SP_TOP_TRIAL)
}
