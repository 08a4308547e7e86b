# The ECO's routed database from its patched DEF, with the level's
# libraries and views as every stage reads them; flow/final.tcl then takes
# it as route.odb, as the released stage took release 2.0's.

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]

read_def $::env(ECO_DEF)
write_db $out_dir/route.odb
puts "eco: route.odb written from $::env(ECO_DEF)"
