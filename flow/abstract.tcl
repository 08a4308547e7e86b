# Abstract and slow-corner timing view of the placed partition, for the top

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/place.odb

# The view is written without a driver on the inputs, since the top's own
# cells drive them.
set port_driver ""
read_sdc $::env(SDC)
set_layers
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
