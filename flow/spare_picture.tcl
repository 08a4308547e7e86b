# Picture of a level's spare cells among its blocks and SRAMs, from its
# final DEF. The batch viewer has no highlight, so the other cells are
# taken out of the loaded copy.

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source [file join $flow_dir [string map {qte_ ""} $level] settings.tcl]

source [file join $flow_dir read_views.tcl]
read_def $out_dir/final.def

# Spare cells and their groups' outlines
set block [ord::get_db_block]
set outlines [dict create]
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    if {![regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
        odb::dbInst_destroy $inst
        continue
    }
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $outlines $group]} {
        lassign [dict get $outlines $group] x0 y0 x1 y1
        set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set outlines $group $outline
    incr cells
}
puts "spare picture: $cells cells in [dict size $outlines] groups drawn"

# Group markers
# At 1,000 pixels across a group is about 20 by 1 pixels. Each is drawn
# again as a box of Metal2 obstructions, at least 30 by 12 pixels, which the
# viewer fills in that layer's red. The viewer in batch mode draws neither
# labels nor rulers, and three boxes on top of each other give a stronger red.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set width [expr {([$die xMax] - [$die xMin]) / double($units)}]
set pixel [expr {$width / 1000.0 * $units}]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
dict for {group outline} $outlines {
    lassign $outline x0 y0 x1 y1
    set half_x [expr {max(($x1 - $x0) / 2.0, 15 * $pixel)}]
    set half_y [expr {max(($y1 - $y0) / 2.0, 6 * $pixel)}]
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    for {set layer 0} {$layer < 3} {incr layer} {
        odb::dbObstruction_create $block $metal2 [expr {round($cx - $half_x)}] [expr {round($cy - $half_y)}] \
            [expr {round($cx + $half_x)}] [expr {round($cy + $half_y)}]
    }
}

save_image -resolution [expr {$width / 1000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $out_dir/spares.png
