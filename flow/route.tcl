# Detailed routing and repair on extracted wires

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

detailed_route -output_drc $out_dir/route_drc.rpt -droute_time_limit $route_time_limit
repair_on_routes 0.05 $route_time_limit
write_stage route

# Results at each corner on its own parasitics
# The routed repair extracts once for both corners, so the slack is read
# again here with each corner's capacitance.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/route.spef
write_corner_spefs route
read_corner_spefs route
report_results
foreach view $corners {
    set setup [corner_slack max $view]
    set hold [corner_slack min $view]
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $view $setup $hold]
    if {$setup < 0 || $hold < 0} {
        error "timing at $view misses on its own parasitics; the routed database needs an ECO"
    }
}
