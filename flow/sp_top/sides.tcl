# Placeable area and cell density of each side of the top, sourced by the
# scripts that report them; one line a side, then the west side (the west
# strip and the north strip's west half) and the east side

proc side_of {x y} {
    lassign $::side_box west_edge east_edge column_top middle
    if {$y >= $column_top} {
        return [expr {$x < $middle ? "north_west" : "north_east"}]
    }
    if {$x < $west_edge} {
        return west
    }
    if {$x >= $east_edge} {
        return east
    }
    return south
}

proc side_report {tag {only {}} {filtered 0}} {
    set block [ord::get_db_block]
    set left 1e12
    set right -1e12
    set top -1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "qte_trial"} {
            set box [$inst getBBox]
            set left [expr {min($left, [micron [$box xMin]])}]
            set right [expr {max($right, [micron [$box xMax]])}]
            set top [expr {max($top, [micron [$box yMax]])}]
        }
    }
    set die [$block getDieArea]
    set ::side_box [list $left $right $top [expr {[micron [$die xMax]] / 2}]]

    # Sites of the rows, less the placement blockages over them
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
    }
    set site_area [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [micron [$box yMin]]
        set y1 [micron [$box yMax]]
        set spans [list [list [micron [$box xMin]] [micron [$box xMax]]]]
        foreach blocked $blockages {
            lassign $blocked bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span x0 x1
                if {$bx1 <= $x0 || $bx0 >= $x1} {
                    lappend cut $span
                    continue
                }
                if {$bx0 > $x0} {
                    lappend cut [list $x0 $bx0]
                }
                if {$bx1 < $x1} {
                    lappend cut [list $bx1 $x1]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span x0 x1
            # Spans are split at the sides' borders in steps of one site.
            for {set x $x0} {$x < $x1 - 1e-6} {set x [expr {min($x1, $x + 4.8)}]} {
                set width [expr {min($x1, $x + 4.8) - $x}]
                set side [side_of [expr {$x + $width / 2}] [expr {($y0 + $y1) / 2}]]
                set sum [expr {[dict exists $site_area $side] ? [dict get $site_area $side] : 0.0}]
                dict set site_area $side [expr {$sum + $width * ($y1 - $y0)}]
            }
        }
    }

    # Cells, without fill and decap
    set cell_area [dict create]
    set cell_count [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap_* [$master getName]]
                || [string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        if {$filtered && ![dict exists $only [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set side [side_of [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
        dict incr cell_count $side
        if {![dict exists $cell_area $side]} {
            dict set cell_area $side 0.0
        }
        dict set cell_area $side [expr {[dict get $cell_area $side] + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
    foreach {side parts} {
        west {west} east {east} north_west {north_west} north_east {north_east} south {south}
        west_side {west north_west} east_side {east north_east}
    } {
        set sites 0.0
        set area 0.0
        set count 0
        foreach part $parts {
            set sites [expr {$sites + ([dict exists $site_area $part] ? [dict get $site_area $part] : 0.0)}]
            set area [expr {$area + ([dict exists $cell_area $part] ? [dict get $cell_area $part] : 0.0)}]
            set count [expr {$count + ([dict exists $cell_count $part] ? [dict get $cell_count $part] : 0)}]
        }
        puts [format "%s %-10s %6d cells %10.0f um2 in %10.0f um2 of sites, %5.1f%%" $tag $side $count $area $sites \
            [expr {$sites > 0 ? 100.0 * $area / $sites : 0.0}]]
    }
}
