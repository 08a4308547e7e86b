# Trial partition settings of the 135 MHz grade: the released partition's,
# in its outline, with spare cells

source [file join [file dirname [file dirname [file normalize [info script]]]] trial settings.tcl]

# Floorplan
# The 115 MHz partition's outline, so that the grade's top keeps its die.
# Nothing is sized from the area here, so the sizing figures go.
set die_size {2556.96 378.00}
unset utilization growth

# Spare cells
# One group of every kind of gate and a scan flop, mostly beside the
# quantizers and bit counters, the rest spread over the core
set spare_groups 11
set spare_dense {*u_quantizer* 3 *pair_length_q* 2 *bit_total* 1}
set spare_group {
    sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_sdfrbp_1
}
set spare_clock clk_core
