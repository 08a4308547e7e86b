# Global placement of either level, with the scan chains stitched in

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/floorplan.odb
read_sdc $::env(SDC)
set_layers

# On-chip variation, as the sign-off reads it
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# First placement, then chains by location
global_placement -timing_driven {*}$place_options -density $place_density
source [file join $flow_dir scan_stitch.tcl]

# A buffer at every port that switches, the chains' outputs included
buffer_ports

# The chains and scan_en come in before the final spread, so that their
# buffers and the placer see them.
global_placement -timing_driven {*}$place_options -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
write_stage place
write_verilog $out_dir/place.v

# Results at the slow corner
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3
set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "scan_en drives [llength [$enable getITerms]] pins directly"

# Congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $out_dir/place_congestion.rpt
