# Timing view of the routed partition at one corner, for the top
# The make file runs this once for each corner, with that corner alone
# loaded and its own parasitics, so that no view takes another corner's
# delays.

# The view is written without a driver on the inputs, because the top's own
# cells drive them and the driver's delay would be counted twice.
set port_driver ""

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers
read_spef $out_dir/final_$corner.spef
report_clock_latency
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
