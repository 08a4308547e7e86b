# Placeable area and density of each side of a top, from DATABASE, in
# release 3.0's or release 4.0's outline

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] sides.tcl]

read_db $::env(DATABASE)
side_report "side $::env(DATABASE)"
