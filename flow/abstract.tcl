# Abstract of the routed partition, for the top

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/final.odb
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
