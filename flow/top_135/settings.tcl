# Top level settings of the 135 MHz grade

set design qte_top
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set blocks {qte_trial}

# Floorplan
set core_margin_x 9.6
set core_margin_y 7.56
set sram_gap 9.6
set sram_halo_x 10.0
set sram_halo_y 15.0
set partition_halo 4.8

# Pins
set pin_layers {Metal3 Metal2}
set pin_sides {
    in_*       left
    out_*      right
    mux_*      top
    clk_mux    top
    rst_mux_n  top
    scan_*     bottom
    clk_core   bottom
    rst_core_n bottom
}

# Routing
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1

# Scan chains of the top's own flops; chains 0 to 15 pass through the partitions.
set scan_chains {
    clk_core {16 17 18 19}
    clk_mux  {20}
}

# Placement
# The logic gathers in the strips beside the column, so the placer also
# weighs routing demand there.
set place_density 0.65
set place_options {-routability_driven}

# Clock tree
# SRAM clock pins are reached 0.8 ns early, as in the partitions. The
# partitions' clock pins are balanced by the tree builder against the clock
# latency in their timing views.
set early_clock_pins {
    RM_IHPSG13_1P_256x32_c2_bm_bist {A_CLK}
    RM_IHPSG13_1P_256x64_c2_bm_bist {A_CLK}
}
set clock_advance 0.8
set cluster_size 8
set skew_limit 0.15

# Repair
set hold_margin 0.1

# Global routing
# The top's wires are long and few, and run only in the strips and
# channels, so less capacity is kept back than in the partition.
set layer_adjustments {Metal2 0.2 Metal3 0.1 Metal4-TopMetal1 0.05}

# Decap cells
# One decap of every four that the free rows take, about three times the
# capacitance that the top's own logic switches in a cycle (the plan, section Decap cells)
set decap_keep 4

# Spare cells
# As in the partition, and denser beside the weighting and the rate decision
set spare_groups 13
set spare_dense {*u_weight* 3 *u_rate* 3}
set spare_group {
    sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_sdfrbp_1
}
set spare_clock clk_core

# Routing time, in seconds
set route_time_limit 3600
