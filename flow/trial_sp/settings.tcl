# Trial partition settings of release 4.0: the low-power partition's, with
# one single-port 256x48 level buffer SRAM a lane

source [file join [file dirname [file dirname [file normalize [info script]]]] trial_lp settings.tcl]

set macros {RM_IHPSG13_1P_256x48_c2_bm_bist}

# Floorplan
# The column's width is the top's. The height is whole rows at 53% of the
# synthesized cells with their scan twins, grown by the factor that release
# 2.2's partition showed from synthesis to its routed layout (169,610 to
# 190,342 um2 without spare cells and hold buffers), with the hold buffers
# at the SRAM inputs (none in the estimate at placement), the spare cells
# and the SRAMs.
unset die_size
set utilization 0.53
set core_width 2228.16
set growth 1.122
set sram_hold_area 0.0

# Pins
# Release 2.2's partition gives the pins, their order and shapes.
set pin_edges {west east}

# Clock tree
set early_clock_pins {
    RM_IHPSG13_1P_256x48_c2_bm_bist {A_CLK}
}
# The 256x48 holds its data and mask inputs 0.045 ns longer than the
# two-port macro at the same slews (1.070 against 1.025 ns at a 0.1 ns clock
# and a 0.05 ns data edge, slow corner), and its mask pins are live, so a
# flop beside its pins needs 0.82 ns of advance. Release 2.2's aim is
# raised by 0.05 ns: the tree delays the registers until every SRAM is
# 0.93 ns ahead and trims a branch more than 1.07 ns ahead.
set clock_advance 0.93
set clock_advance_limit 1.07
