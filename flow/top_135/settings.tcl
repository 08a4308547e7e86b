# Top level settings of the 135 MHz grade: the released top's, with spare cells

source [file join [file dirname [file dirname [file normalize [info script]]]] top settings.tcl]

# Spare cells
# One group of every kind of gate and a scan flop, denser beside the
# weighting and the rate decision, the rest spread over the strips
set spare_groups 13
set spare_dense {*u_weight* 3 *u_rate* 3}
set spare_group {
    sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_sdfrbp_1
}
set spare_clock clk_core
