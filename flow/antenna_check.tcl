# Antenna check of a routed DEF in OpenROAD, as sign-off makes it
# The router's own check read 0 violations on the 135 MHz grade's routed
# top where this one found two, on long Metal4 wires into a partition pin,
# so the grade's antenna repair takes its nets from here.

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir outline.tcl]
source [file join $flow_dir [string map {qte_ ""} $::env(LEVEL)] settings.tcl]
source [file join $flow_dir read_views.tcl]
read_def $::env(DEF)
check_antennas -report_file $::env(REPORT)
