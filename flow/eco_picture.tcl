# Picture of the ECO's top with only the cells that it added, resized or
# moved drawn among the blocks and SRAMs. The batch viewer has no
# highlight, so the other cells are taken out of the loaded copy.

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source [file join $flow_dir top settings.tcl]

source [file join $flow_dir read_views.tcl]
read_def $out_dir/final.def

set changes [open $::env(CHANGES)]
set marked [dict create]
foreach line [split [read $changes] \n] {
    if {[lindex $line 0] in {added resized moved}} {
        dict set marked [lindex $line 1] 1
    }
}
close $changes
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    if {![dict exists $marked [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
puts "eco picture: [llength [$block getInsts]] cells and blocks drawn"

set die [[ord::get_db_block] getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $out_dir/eco.png
