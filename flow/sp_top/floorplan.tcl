# Top level floorplan of release 4.0
# The outline is the second revision's slot, the pins keep release 3.0's
# edges and order at new positions, and the east configuration queue gets
# its fence.

source [file join [file dirname [info script]] .. setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Outline
set partition [$db findMaster qte_trial]
set partition_width [micron [$partition getWidth]]
set partition_height [micron [$partition getHeight]]
set die_height [expr {$die_rows * $row_height}]
set east_strip [expr {$die_width - $west_strip - $partition_width}]
set north_strip [expr {$die_height - $south_margin - $partition_count * $partition_height - ($partition_count - 1) * $channel}]
foreach {name value step} [list west_strip $west_strip $site_width channel $channel $row_height \
        south_margin $south_margin $row_height die_width $die_width $site_width] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "outline: $name of $value um is off the $step um grid"
    }
}
puts [format "outline: die %.2f x %.2f um (%.4f:1), west strip %.2f, east strip %.2f, north strip %.2f, channels %.2f, south margin %.2f" \
    $die_width $die_height [expr {$die_width / $die_height}] $west_strip $east_strip $north_strip $channel $south_margin]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions
# One column, u_trial0 at the south, all in R0, on the row and site grid.
proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}
set y $south_margin
foreach name [instances_of qte_trial] {
    place_macro -macro_name $name -location [list $west_strip $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$y + $partition_height + $channel}]
}
set column_top [expr {$y - $channel}]

# The column and its channels are closed to the top's cells, and the south
# margin has no rows.
create_blockage -region [list [expr {$west_strip - $partition_halo}] [expr {$south_margin - $partition_halo}] \
    [expr {$west_strip + $partition_width + $partition_halo}] [expr {$column_top + $partition_halo}]]
foreach row [$block getRows] {
    if {[micron [lindex [$row getOrigin] 1]] < $south_margin} {
        odb::dbRow_destroy $row
    }
}

# SRAMs
# As in release 3.0: the reciprocal table at the north-west corner, the VBV
# and complexity memories side by side at the north-east corner, all in R0
# with their pins facing south.
set core [$block getCoreArea]
set core_llx [micron [$core xMin]]
set core_urx [micron [$core xMax]]
set core_ury [micron [$core yMax]]
set sram_boxes {}
foreach name [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] {
    set master [[$block findInst $name] getMaster]
    set y [expr {$core_ury - [micron [$master getHeight]]}]
    place_macro -macro_name $name -location [list $core_llx $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend sram_boxes [list $core_llx $y [expr {$core_llx + [micron [$master getWidth]]}] $core_ury]
}
set x $core_urx
set east_llx $core_urx
foreach name [lreverse [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]] {
    set master [[$block findInst $name] getMaster]
    set x [expr {floor(($x - [micron [$master getWidth]]) / $site_width) * $site_width}]
    set y [expr {$core_ury - [micron [$master getHeight]]}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set east_llx $x
    set x [expr {$x - $sram_gap}]
}
lappend sram_boxes [list $east_llx $y $core_urx $core_ury]
set gap_east [expr {$east_llx - $sram_halo_x}]

foreach box $sram_boxes {
    lassign $box llx lly urx ury
    create_blockage -region [list [expr {max($core_llx, $llx - $sram_halo_x)}] [expr {$lly - $sram_halo_y}] \
        [expr {min($core_urx, $urx + $sram_halo_x)}] $ury]
}
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
puts [format "outline: north band of %d rows under the SRAMs" \
    [expr {int(floor(($y - $sram_halo_y - $column_top - $partition_halo) / $row_height + 1e-6))}]]

# Pins
# Every signal pin keeps release 3.0's edge, layer, shape and order along
# its edge. West and east pins are scaled with the height and south pins
# with the width. North pins keep their distance from the complexity SRAM,
# so that they stay in the gap between the SRAMs. Each pin stays on its
# own track, and keeps at least the spacing that its edge had.
set source_def [open $::env(PIN_SOURCE)]
set source_text [read $source_def]
close $source_def
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $source_text -> old_width old_height]} {
    error "pins: no DIEAREA in $::env(PIN_SOURCE)"
}
set old_width [micron $old_width]
set old_height [micron $old_height]
if {![regexp {u_complexity\.u_history\.u_macro RM_\S+ \+ (?:FIXED|PLACED|FIRM) \( (\d+) \d+ \)} $source_text -> old_gap_east]} {
    error "pins: no complexity SRAM in $::env(PIN_SOURCE)"
}
set old_gap_east [expr {[micron $old_gap_east] - $sram_halo_x}]
set pin_list {}
set name ""
foreach line [split $source_text \n] {
    if {[regexp {^\s*- (\S+) \+ NET .* \+ USE (SIGNAL|CLOCK)} $line -> port]} {
        set name $port
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set rect [list $layer $x1 $y1 $x2 $y2]
    } elseif {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> x y orientation]} {
        if {$orientation ne "N"} {
            error "pins: $name is placed in $orientation in release 3.0"
        }
        set x [micron $x]
        set y [micron $y]
        if {$x < 1.0} {
            set edge west
        } elseif {$x > $old_width - 1.0} {
            set edge east
        } elseif {$y < 1.0} {
            set edge south
        } elseif {$y > $old_height - 1.0} {
            set edge north
        } else {
            error "pins: $name is on no edge"
        }
        lappend pin_list [list $edge $name $x $y $rect]
        set name ""
    }
}
set pitch {Metal2 0.48 Metal3 0.42}
set placed 0
foreach edge {west east south north} {
    set along [expr {$edge in {west east} ? 3 : 2}]
    set pins [lsort -real -index $along [lsearch -all -inline -index 0 $pin_list $edge]]
    set previous ""
    set spacing 1e9
    foreach pin $pins {
        if {$previous ne ""} {
            set spacing [expr {min($spacing, [lindex $pin $along] - $previous)}]
        }
        set previous [lindex $pin $along]
    }
    set last -1e9
    foreach pin $pins {
        lassign $pin edge name x y rect
        lassign $rect layer x1 y1 x2 y2
        set step [dict get $pitch $layer]
        switch $edge {
            west  { set position [expr {$y * $die_height / $old_height}] }
            east  { set position [expr {$y * $die_height / $old_height}] }
            south { set position [expr {$x * $die_width / $old_width}] }
            north { set position [expr {$x - $old_gap_east + $gap_east}] }
        }
        set old [expr {$edge in {west east} ? $y : $x}]
        set offset [expr {$old - $step * floor($old / $step + 1e-9)}]
        set position [expr {round(($position - $offset) / $step) * $step + $offset}]
        while {$position < $last + $spacing - 1e-6} {
            set position [expr {$position + $step}]
        }
        set last $position
        switch $edge {
            west  { set y $position }
            east  { set x [expr {$x - $old_width + $die_width}]; set y $position }
            south { set x $position }
            north { set x $position; set y [expr {$y - $old_height + $die_height}] }
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name of release 3.0 is not a port here"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[$db getTech] findLayer $layer] [expr {[dbu $x] + $x1}] [expr {[dbu $y] + $y1}] \
            [expr {[dbu $x] + $x2}] [expr {[dbu $y] + $y2}]
        $pin setPlacementStatus PLACED
        incr placed
    }
    puts [format "pins: %d on the %s edge, up to %.2f um" [llength $pins] $edge $last]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] has no pin in release 3.0"
    }
}
puts "pins: $placed placed from $::env(PIN_SOURCE)"
set_layers

# Scan flops
source [file join $flow_dir scan_swap.tcl]

# Tie cells
# Synthesis ties every flop without a reset to one tie cell, 3,001 reset
# pins at this level, and repair then buffers that constant across the die.
# Sign-off times the slew on such a tree, and a routed branch of it broke
# the limit, so each tied pin gets a tie cell of its own, which the placer
# puts beside it.
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    repair_tie_fanout $master/$pin
}

# East configuration queue
# Its registers and clock gates, and the cells of the entry select behind
# them up to queue_select_depth levels of logic, join one group in a
# fence beside the rate controller. The select has no name of its own
# after synthesis, so it is found by tracing from the entries. The scan
# swap makes new flops, so the group is made after it.
if {[llength $queue_fence]} {
    source [file join [file dirname [file dirname [info script]]] compact fence.tcl]
}

# Power grid
source [file join $flow_dir top pdn.tcl]

# Spare cells
source [file join $flow_dir spare_cells.tcl]

report_design_area
write_stage floorplan
