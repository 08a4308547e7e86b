# Views of the placed partition at one corner
# The top's constraint checks run before the partition is routed, on these.
# Parasitics are estimated from the placement, so the arcs are rough.

set port_driver ""

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/place.odb
read_sdc $::env(SDC)
set_layers
estimate_parasitics -placement

set view_dir $out_dir/placed_views
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {![file exists $view_dir/$design.lef]} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
