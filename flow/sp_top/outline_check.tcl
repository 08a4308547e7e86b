# Outline targets of release 4.0's top: the slot, whole-row channels of at
# most 40 um, the partitions in R0 on the row and site grid with their pins
# on the top's tracks, no rows in the south margin and the east queue
# inside its fence. Prints one PASS or FAIL line a target and exits 1 if
# any fails.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
source [file join $flow_dir outline.tcl]
source [file join $flow_dir [string map {qte_ ""} $level] settings.tcl]
source [file join $flow_dir read_views.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
    puts [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {dbu} {
    return [expr {$dbu / $::unit}]
}

proc on_grid {value step} {
    return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}

# Slot, from the goals of the level's limits
set limits_file [open [file join [file dirname $flow_dir] signoff $level.limits.toml]]
set limits [read $limits_file]
close $limits_file
foreach {name figure bound} {max_width die_width_um max max_height die_height_um max
        min_aspect die_aspect min max_aspect die_aspect max} {
    if {![regexp "figure = \"$figure\"\[^\\\[\]*\n$bound = (\[0-9.\]+)" $limits -> $name]} {
        error "no $bound of $figure in the limits of $level"
    }
}
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
result slot [expr {$width <= $max_width + 1e-6 && $height <= $max_height + 1e-6 && $aspect >= $min_aspect
        && $aspect <= $max_aspect}] \
    [format "die %.2f x %.2f um, %.4f:1, slot %g x %g um at %g to %g" $width $height $aspect $max_width $max_height \
        $min_aspect $max_aspect]
result die_grid [expr {[on_grid $width $site_width] && [on_grid $height $row_height]}] \
    [format "%.0f sites across, %.0f rows up" [expr {$width / $site_width}] [expr {$height / $row_height}]]

# Partitions
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qte_trial"} {
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $inst]
    }
}
set partitions [lsort -real -index 2 $partitions]
set bad {}
foreach entry $partitions {
    lassign $entry name llx lly
    if {![on_grid [expr {$lly - $core_lly}] $row_height] || ![on_grid [expr {$llx - $core_llx}] $site_width]} {
        lappend bad [format "%s at %.2f %.2f" $name $llx $lly]
    }
}
set turned {}
foreach entry $partitions {
    if {[[lindex $entry 5] getOrient] ne "R0"} {
        lappend turned [lindex $entry 0]
    }
}
result partition_r0 [expr {[llength $partitions] == 4 && ![llength $turned]}] \
    [expr {[llength $turned] ? "not in R0: [join $turned]" : "[llength $partitions] partitions in R0"}]
result partition_grid [expr {[llength $partitions] == 4 && ![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad ", "] : "[llength $partitions] partitions on the row and site grid"}]
set columns [lsort -unique [lmap entry $partitions {format %.2f [lindex $entry 1]}]]
result one_column [expr {[llength $columns] == 1}] "partitions at x [join $columns {, }] um"

set gaps {}
set bad {}
for {set i 1} {$i < [llength $partitions]} {incr i} {
    set gap [expr {[lindex $partitions $i 2] - [lindex $partitions [expr {$i - 1}] 4]}]
    lappend gaps [format %.2f $gap]
    if {![on_grid $gap $row_height] || $gap > 40.0 || $gap <= 0} {
        lappend bad [format %.2f $gap]
    }
}
result channel_rows [expr {[llength $gaps] == 3 && ![llength $bad]}] \
    "channels [join $gaps {, }] um, whole rows of $row_height um and at most 40 um"

# Partition pins on the top's tracks
set pitches {Metal2 {x 0.48} Metal3 {y 0.42} Metal4 {x 0.48} Metal5 {y 0.42}}
set pins 0
set off {}
foreach entry $partitions {
    set inst [lindex $entry 5]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [[$geometry getTechLayer] getName]
                if {![dict exists $pitches $layer]} {
                    continue
                }
                lassign [dict get $pitches $layer] axis pitch
                set transform [odb::dbTransform]
                $transform setOrient [$inst getOrient]
                $transform setOffset [$inst getOrigin]
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rect
                set centre [expr {$axis eq "x" ? ([$rect xMin] + [$rect xMax]) / 2.0 : ([$rect yMin] + [$rect yMax]) / 2.0}]
                incr pins
                if {![on_grid [um $centre] $pitch]} {
                    lappend off "[$inst getName]/[$mterm getName]"
                }
            }
        }
    }
}
result partition_pins [expr {$pins > 0 && ![llength $off]}] \
    [expr {[llength $off] ? "[llength $off] of $pins pin shapes off the top's tracks, such as [lindex $off 0]" : "$pins pin shapes on the top's tracks"}]

# South margin
set lowest [lindex $partitions 0 2]
set rows 0
foreach row [$block getRows] {
    if {[um [lindex [$row getOrigin] 1]] < $lowest} {
        incr rows
    }
}
result south_margin [expr {$rows == 0}] [format "%d rows below u_trial0 at %.2f um" $rows $lowest]

# East queue in its fence
if {[llength $queue_fence]} {
    lassign $queue_fence llx lly urx ury
    set inside 0
    set outside {}
    foreach inst [$block getInsts] {
        if {![string match u_east_config.* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[um [$box xMin]] >= $llx - 1e-6 && [um [$box xMax]] <= $urx + 1e-6 &&
                [um [$box yMin]] >= $lly - 1e-6 && [um [$box yMax]] <= $ury + 1e-6} {
            incr inside
        } else {
            lappend outside [$inst getName]
        }
    }
    result queue_fence [expr {$inside > 0 && ![llength $outside]}] \
        [expr {[llength $outside] ? "[llength $outside] queue cells outside, such as [lindex $outside 0]" : "$inside queue cells in $queue_fence"}]
}

exit [expr {$failures ? 1 : 0}]
