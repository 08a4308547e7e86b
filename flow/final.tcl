# Fill, checks, parasitics, netlist and GDS of either level

source [file join [file dirname [info script]] setup.tcl]

# The routed database, or that of a repair stage after it
set input route
if {[info exists ::env(FINAL_INPUT)]} {
    set input $::env(FINAL_INPUT)
}
read_db $out_dir/$input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers

# Fill cells only, since the decap cells went in before routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "wiring faults: [wiring_faults]"
drt::check_drc -output_file $out_dir/final_drc.rpt

# The database and DEF are written before extraction (flow/extract.tcl),
# which drops the router's patches.
write_stage final
write_verilog $out_dir/final.v

# GDS, with the cells', the SRAMs' and the partitions' own layouts
set layouts [list $cell_dir/gds/sg13g2_stdcell.gds]
foreach macro $macros {
    lappend layouts $sram_dir/gds/$macro.gds
}
foreach name $blocks {
    lappend layouts $::env(BLOCK_DIR)/$name/final.gds
}
write_layout_gds $out_dir/final.gds $::env(PLATFORM_DIR)/sg13g2.lyt $layouts $blocks \
    {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
