# Global routing, repair on its wires and antenna repair

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers

# Capacity kept back on each layer, from the level's settings
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $out_dir/groute_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

# Antennas
# The partitions' abstracts give the gate, diffusion and metal areas behind
# each pin, so this repair also covers the nets across their edges.
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas
check_placement -verbose
write_stage groute

# Results
estimate_parasitics -global_routing
report_results
