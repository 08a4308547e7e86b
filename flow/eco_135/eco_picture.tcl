# Release 2.1's top with the changed nets and the used spare cells marked
# The batch viewer has no highlight, so every other cell and wire is taken
# out of the loaded copy, and each used spare gets a box of Metal2
# obstructions, since a cell is smaller than a pixel at this size.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(OUT_DIR)
source [file join $flow_dir top settings.tcl]
source [file join $flow_dir read_views.tcl]
read_def $out_dir/final.def
set block [ord::get_db_block]

proc table_names {path skip column} {
    set names [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq $skip} {
            continue
        }
        dict set names [lindex $line $column] 1
    }
    close $file
    return $names
}
set cells [table_names $out_dir/eco_cells.txt instance 0]
set nets [table_names $out_dir/eco_nets.txt net 0]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [dict exists $cells [$inst getName]]} {
        continue
    }
    odb::dbInst_destroy $inst
}
set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}

set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set width [expr {([$die xMax] - [$die xMin]) / double($units)}]
set pixel [expr {$width / 1000.0 * $units}]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
dict for {name _} $cells {
    set box [[$block findInst $name] getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set layer 0} {$layer < 3} {incr layer} {
        odb::dbObstruction_create $block $metal2 [expr {round($cx - 5 * $pixel)}] [expr {round($cy - 5 * $pixel)}] \
            [expr {round($cx + 5 * $pixel)}] [expr {round($cy + 5 * $pixel)}]
    }
}
puts "eco picture: [dict size $cells] spare cells and [dict size $nets] nets drawn"

save_image -resolution [expr {$width / 1000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_PNG)
