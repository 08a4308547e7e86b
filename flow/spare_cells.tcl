# Spare cell groups for metal-only changes, sourced at the end of a floorplan

set block [ord::get_db_block]
set db [ord::get_db]

proc kind_of {master_name} {
    return [regsub {_\d+$} [string map {sg13g2_ ""} $master_name] ""]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# One group, left to right
# Every input but the flop's clock and scan pins is tied. The reset goes
# high, and the high tie takes other pins up to its limit before the low
# ties start. A tie drives at most 8 pins, the library's fanout limit.
set tie_fanout 8
set cells {}
set high_pins {}
set low_pins {}
set kind_count [dict create]
foreach master_name $spare_group {
    dict incr kind_count [kind_of $master_name]
}
set kind_seen [dict create]
foreach master_name $spare_group {
    set kind [kind_of $master_name]
    dict incr kind_seen $kind
    if {[dict get $kind_count $kind] > 1} {
        append kind _[dict get $kind_seen $kind]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare: no master $master_name"
    }
    lappend cells $kind $master
    foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}
                || $pin in {CLK SCE SCD}} {
            continue
        }
        if {$pin eq "RESET_B"} {
            lappend high_pins [list $kind $pin]
        } else {
            lappend low_pins [list $kind $pin]
        }
    }
}
set tied_pins [concat $high_pins $low_pins]
set high_ties [expr {([llength $high_pins] + $tie_fanout - 1) / $tie_fanout}]
set ties {}
for {set start 0; set index 0} {$start < [llength $tied_pins]} {incr start $tie_fanout; incr index} {
    set level [expr {$index < $high_ties ? "hi" : "lo"}]
    set number [expr {$index < $high_ties ? $index + 1 : $index - $high_ties + 1}]
    lappend ties tie${level}_$number [$db findMaster sg13g2_tie$level] \
        [lrange $tied_pins $start [expr {$start + $tie_fanout - 1}]]
}
set row_cells {}
foreach {kind master pins} $ties {
    lappend row_cells $kind $master
}
lappend row_cells {*}$cells
set group_width 0
set group_area 0.0
foreach {kind master} $row_cells {
    incr group_width [$master getWidth]
    set group_area [expr {$group_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set group_cells [expr {[llength $row_cells] / 2}]

# Throw-away placement
# Only the whereabouts of the dense logic are wanted, so the placer runs
# without timing, and every cell that it placed is put back unplaced with
# its old location. The placement stage then starts as from a plain
# floorplan.
set loose {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend loose $inst [$inst getLocation]
    }
}
set inst_count [llength [$block getInsts]]
global_placement -density $place_density
if {[llength [$block getInsts]] != $inst_count} {
    error "spare: the trial placement changed the netlist"
}

# Dense logic by pattern
set dense_points [dict create]
foreach {pattern count} $spare_dense {
    set points {}
    foreach {inst location} $loose {
        if {[string match $pattern [plain [$inst getName]]]} {
            set box [$inst getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    if {![llength $points]} {
        error "spare: no placed cell matches $pattern"
    }
    dict set dense_points $pattern $points
}

foreach {inst location} $loose {
    $inst setLocation {*}$location
    $inst setPlacementStatus NONE
}

# Centres of k clusters of points, after some fixed centres
# The clusters start at quantiles along the wider spread of the points, so
# that each run gives the same groups.
proc clusters {points count fixed} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set centres $fixed
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    }
    set first [llength $fixed]
    for {set round 0} {$round < 20} {incr round} {
        set sums [lrepeat [llength $centres] {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set k 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
        }
        for {set k $first} {$k < [llength $centres]} {incr k} {
            lassign [lindex $sums $k] sx sy n
            if {$n} {
                lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
    }
    return [lrange $centres $first end]
}

# Rows and what blocks them
# Placement blockages, macros and partitions stand in the rows, and each
# group placed is added, so that groups never overlap.
set rows {}
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set taken {}
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy0 < $y1 && $oy1 > $y0 && $ox0 < $x1 && $ox1 > $x0} {
            lappend taken [list $ox0 $ox1]
        }
    }
    set row_taken($index) $taken
    lappend rows [list $x0 $y0 $x1 $y1 [$row getSpacing] [$row getOrient]]
    incr index
}

# Free slot nearest to a point: the row and the group's left edge
proc nearest_slot {x y} {
    set best ""
    set best_distance Inf
    set index 0
    foreach row $::rows {
        lassign $row x0 y0 x1 y1 step
        set dy [expr {abs(($y0 + $y1) / 2.0 - $y)}]
        if {$dy >= $best_distance} {
            incr index
            continue
        }
        set lo $x0
        foreach span [concat [lsort -integer -index 0 $::row_taken($index)] [list [list $x1 $x1]]] {
            lassign $span taken_lo taken_hi
            set first [expr {$x0 + int(ceil(double($lo - $x0) / $step)) * $step}]
            set last [expr {$x0 + int(floor(double(min($taken_lo, $x1) - $::group_width - $x0) / $step)) * $step}]
            if {$first <= $last} {
                set left [expr {$x0 + round(($x - $::group_width / 2.0 - $x0) / $step) * $step}]
                set left [expr {min(max($left, $first), $last)}]
                set distance [expr {abs($left + $::group_width / 2.0 - $x) + $dy}]
                if {$distance < $best_distance} {
                    set best [list $index $left]
                    set best_distance $distance
                }
            }
            set lo [expr {max($lo, $taken_hi)}]
        }
        incr index
    }
    if {$best eq ""} {
        error "spare: no row has room for a group"
    }
    return $best
}

proc is_free {x y} {
    set index 0
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} {
            foreach span $::row_taken($index) {
                if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                    return 0
                }
            }
            return 1
        }
        incr index
    }
    return 0
}

# Targets beside the dense logic
set targets {}
set dense_total 0
foreach {pattern count} $spare_dense {
    foreach centre [clusters [dict get $dense_points $pattern] $count {}] {
        lappend targets [list {*}$centre "beside $pattern"]
    }
    incr dense_total $count
}

# The rest spread over the free rows
# The points of a fine grid that fall in free rows are clustered, with the
# groups beside the dense logic as fixed centres, so that the other groups
# share out the room between them.
set spread [expr {$spare_groups - $dense_total}]
if {$spread < 0} {
    error "spare: $dense_total groups beside dense logic, but only $spare_groups in all"
}
set core [$block getCoreArea]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / (50 * max($spare_groups, 1)))}]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
        if {[is_free $x $y]} {
            lappend points [list $x $y]
        }
    }
}
set fixed [lmap target $targets {lrange $target 0 1}]
if {$spread} {
    foreach centre [clusters $points $spread $fixed] {
        lappend targets [list {*}$centre "spread"]
    }
}

# Groups
set clock [[$block findBTerm $spare_clock] getNet]
set enable [[$block findBTerm scan_en] getNet]
set spares {}
set group 0
foreach target $targets {
    lassign $target x y place
    lassign [nearest_slot $x $y] index left
    lassign [lindex $rows $index] x0 y0 x1 y1 step orient
    lappend row_taken($index) [list $left [expr {$left + $group_width}]]
    set prefix [format spare_%02d $group]

    set at $left
    foreach {kind master} $row_cells {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $at $y0
        $inst setPlacementStatus FIRM
        incr at [$master getWidth]
        lappend spares $inst
    }
    foreach {kind master pins} $ties {
        set net [odb::dbNet_create $block ${prefix}_[string map {tiehi high tielo low} $kind]]
        [[$block findInst ${prefix}_$kind] findITerm [expr {[string match tiehi* $kind] ? "L_HI" : "L_LO"}]] connect $net
        foreach pin $pins {
            [[$block findInst ${prefix}_[lindex $pin 0]] findITerm [lindex $pin 1]] connect $net
        }
    }
    foreach {kind master} $cells {
        set inst [$block findInst ${prefix}_$kind]
        foreach {pin net} [list CLK $clock SCE $enable] {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                $iterm connect $net
            }
        }
    }
    puts [format "spare: %s at %.2f %.2f um, %d cells, %.1f um2, %s" \
        $prefix [micron $left] [micron $y0] $group_cells $group_area $place]
    incr group
}

# Supply pins, then do-not-touch
# The database refuses any new connection to a do-not-touch cell, so the
# supplies come first, and the scan flops stay touchable: the chain
# stitcher still has to connect their SCD and Q after the first placement,
# and the clock tree their clock pin.
global_connect
foreach inst $spares {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
puts [format "spare: %d groups, %d cells, %.1f um2" $group [llength $spares] [expr {$group * $group_area}]]
