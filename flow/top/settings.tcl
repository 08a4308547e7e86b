# Top level settings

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
set place_density 0.55
