# Flat timing of the top with its partitions, one corner and mode a session

set corner $::env(CORNER)
set mode $::env(MODE)
# The cells' Liberty is the flow platform's, as in layout and sign-off. The
# kit's own copy is a later revision whose pin capacitances differ.
set cell_lib_dir $::env(CELL_LIB_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# Cells and SRAMs of the corner
read_liberty $cell_lib_dir/sg13g2_stdcell_$corner_name.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
               RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

# Netlists, the partition as a module of its own rather than a timing view
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design qte_top

# Parasitics of the corner where given, else one set for both, the
# partition's once for each instance
proc parasitics {level corner} {
    if {[info exists ::env(${level}_SPEF_$corner)] && $::env(${level}_SPEF_$corner) ne ""} {
        return $::env(${level}_SPEF_$corner)
    }
    return $::env(${level}_SPEF)
}

read_spef [parasitics TOP $corner]
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "qte_trial"} {
        lappend partitions [get_name $cell]
    }
}
foreach instance $partitions {
    read_spef -path $instance [parasitics PARTITION $corner]
}
puts "flat: partitions [join $partitions {, }]"
report_parasitic_annotation -report_unannotated

# Constraints of the mode, with propagated clocks once the tree is built
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
# A grade names its own file for a mode whose constraints differ.
if {[info exists ::env(CONSTRAINTS_$mode)] && $::env(CONSTRAINTS_$mode) ne ""} {
    read_sdc $::env(CONSTRAINTS_$mode)
} else {
    read_sdc constraints/qte_top.$mode.sdc
}

# Results
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance} -digits 3
report_checks -path_delay min -fields {slew capacitance} -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts [format "FLAT %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f ns" \
    $mode $corner $setup $setup_total $hold $hold_total]
if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL $mode $corner"
} else {
    puts "FLAT PASS $mode $corner"
}
