# Detailed routing and repair on extracted wires

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

detailed_route -output_drc $out_dir/route_drc.rpt -droute_time_limit $route_time_limit
repair_routed_timing -rounds 2 -hold_margin 0.05 -route_args [list -droute_time_limit $route_time_limit]
write_stage route

# Results
extract_parasitics -for_timing
report_results
