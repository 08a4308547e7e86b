# Placement picture of one level, drawn from its DEF

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source [file join $flow_dir [string map {qte_ ""} $level] settings.tcl]

read_lef $::env(CELL_DIR)/lef/sg13g2_tech.lef
read_lef $::env(CELL_DIR)/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach block $blocks {
    read_lef $::env(BLOCK_DIR)/$block/$block.lef
}
read_def $out_dir/place.def

# About 1,000 pixels across, without the supply grid and the signal nets
set die [[ord::get_db_block] getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $out_dir/place.png
