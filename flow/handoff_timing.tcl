# Timing view of the routed top at one corner, for chip integration
# The make file runs this once for each corner, with that corner alone
# loaded and its own parasitics, so that no view takes another corner's
# delays.

# The view is written without a driver on the inputs, because the chip's
# own cells drive them and the driver's delay would be counted twice.
set port_driver ""

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers
read_spef $out_dir/final_$corner.spef
report_clock_latency
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_DIR)/${design}_$corner.lib
