# Routing congestion of a top at global route, as the viewer's heat map of
# each routing cell's usage, from the groute stage's DEF
# The router's database cannot be read here, so OpenROAD routes the DEF
# again with the same layers and adjustments. The heat map is filled only
# in a session with the viewer, and is written as a CSV for
# checks/congestion_picture.py.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source [file join $flow_dir outline.tcl]
source [file join $flow_dir [string map {qte_ ""} $level] settings.tcl]
source [file join $flow_dir read_views.tcl]
read_def $out_dir/groute.def

# Tracks as the floorplans make them; with the DEF's alone the heat map
# came out different.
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
gui::dump_heatmap Routing $::env(HEATMAP_FILE)
