# Picture of one level at a stage, drawn from its DEF

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source [file join $flow_dir [string map {qte_ ""} $level] settings.tcl]

source [file join $flow_dir read_views.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_def $out_dir/$stage.def

# About 1,000 pixels across. The placement is drawn without wires, the
# final layout with its signal and clock wires, and both without the supply
# grid and the fill cells.
set die [[ord::get_db_block] getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set wires [expr {$stage eq "final" ? "true" : "false"}]
save_image -resolution [expr {$width / 1000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
    -display_option {{Instances/Physical/Fill cell} false} \
    $out_dir/$stage.png
