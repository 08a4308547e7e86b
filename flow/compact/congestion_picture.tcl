# Routing congestion of the top at global route, drawn as the viewer's heat
# map over the placed cells, from the groute stage's DEF

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source [file join $flow_dir outline.tcl]
source [file join $flow_dir [string map {qte_ ""} $level] settings.tcl]
source [file join $flow_dir read_views.tcl]
read_def $out_dir/groute.def

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion -verbose

gui::set_heatmap Routing rebuild
if {[info exists ::env(HEATMAP_FILE)]} {
    gui::dump_heatmap Routing $::env(HEATMAP_FILE)
}

set die [[ord::get_db_block] getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(PICTURE_FILE)
