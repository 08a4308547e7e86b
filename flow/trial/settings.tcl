# Trial partition settings

set design qte_trial
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {}

# Floorplan
set utilization 0.53
# Clock tree and repair add about 15% to the synthesized and scan-swapped area.
set growth 1.15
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
