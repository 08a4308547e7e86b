# Decap cells, detailed routing and repair on extracted wires

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# Decap cells
# The kit's decap cells break Metal1 spacing (M1.b) when they go in after
# the wires, so they are placed now. Every gap that takes one gets one, the
# narrow rest takes fill cells for the moment, and then the fill cells and
# all but one in decap_keep decaps of a row are taken out again, so each
# row keeps room near its cells for the buffers of repair on the routed
# wires.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set rows {}
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
        continue
    }
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        continue
    }
    dict lappend rows [lindex [$inst getLocation] 1] [list [lindex [$inst getLocation] 0] $inst]
}
set placed 0
set removed 0
dict for {y row} $rows {
    set index 0
    foreach entry [lsort -integer -index 0 $row] {
        if {$index % $decap_keep} {
            odb::dbInst_destroy [lindex $entry 1]
            incr removed
        } else {
            incr placed
        }
        incr index
    }
}
global_connect
set decap_area 0.0
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
        set master [$inst getMaster]
        set decap_area [expr {$decap_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
}
puts [format "decap: %d cells, %.1f um2 (%d taken out again)" $placed $decap_area $removed]

detailed_route -output_drc $out_dir/route_drc.rpt -droute_time_limit $route_time_limit
repair_on_routes $hold_margin $route_time_limit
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
