# Trial partition settings of the 135 MHz grade

set design qte_trial
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {}

# Floorplan
# The 115 MHz partition's outline, so that the grade's top keeps its die
set die_size {2556.96 378.00}
set core_margin_x 4.8
set core_margin_y 3.78
set sram_gap 9.6
set sram_halo_x 10.0
set sram_halo_y 15.0

# Pins
set pin_layers {Metal3}
set pin_sides {
    bc_*       left
    scan_*     left
    clk_core   left
    rst_core_n left
    rd_*       right
    bits_*     right
    lvl_*      right
}

# Routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# Scan chains: clock port and the scan port bits of its chains
set scan_chains {
    clk_core {0 1 2 3}
}

# Placement
set place_density 0.60
set place_options {}

# Clock tree
# Every SRAM clock pin is reached 0.8 ns ahead of the registers' mean
# arrival, for the hold of the SRAM inputs and the margin of its read path.
set early_clock_pins {
    RM_IHPSG13_2P_512x32_c2_bm_bist {A_CLK B_CLK}
}
set clock_advance 0.8
set cluster_size 8
set skew_limit 0.15

# Repair
# SRAM inputs need this much hold in hand, because their hold grows with
# the slew at the clock pin.
set hold_margin 0.1

# Global routing
# Crowded Metal2 slows detailed routing most, so global routing leaves it
# the most room.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}

# Decap cells
# One decap of every four that the free rows take, about three times the
# capacitance that the partition switches in a cycle (the plan, section Decap cells)
set decap_keep 4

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

# Routing time, in seconds
set route_time_limit 2400
