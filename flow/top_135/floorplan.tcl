# Top level floorplan of the 135 MHz grade
# The released floorplan scripts are inputs of releases 1.0 and 1.1 and
# stay as they are, so this one repeats their steps with the grade's own
# outline, pins and spare cells.

source [file join [file dirname [info script]] .. setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Outline from the partition's abstract
# The strips and channels are fixed; where the die must grow to keep 1.6:1,
# the east and west strips share the extra width in their own proportion.
set partition [$db findMaster qte_trial]
set partition_width [micron [$partition getWidth]]
set partition_height [micron [$partition getHeight]]
set die_height [expr {$partition_count * $partition_height + ($partition_count - 1) * $channel + $north_strip + $south_margin}]
set die_width [expr {$partition_width + $west_strip + $east_strip}]
if {$die_width < $aspect_ratio * $die_height} {
    set extra [expr {$aspect_ratio * $die_height - $die_width}]
    set west_strip [expr {$west_strip + $extra * $west_strip / ($west_strip + $east_strip)}]
    set die_width [expr {$aspect_ratio * $die_height}]
} else {
    set die_height [expr {$die_width / $aspect_ratio}]
}
set west_strip [snap $west_strip $site_width]
set die_width [snap $die_width $site_width]
set die_height [snap $die_height $row_height]
puts [format "outline: partition %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), west strip %.2f, east strip %.2f" \
    $partition_width $partition_height $die_width $die_height [expr {$die_width / $die_height}] \
    $west_strip [expr {$die_width - $west_strip - $partition_width}]]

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
# One column, u_trial0 at the south, all in R0. Positions stay on the row
# and site grid, so the partitions' pins stay on the top's tracks.
proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}
set south_row [snap $south_margin $row_height]
set y $south_row
foreach name [instances_of qte_trial] {
    place_macro -macro_name $name -location [list $west_strip $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$y + $partition_height + $channel}]
}
set column_top [expr {$y - $channel}]

# The column is closed to the top's cells, channels included, so the
# channels carry only wires.
create_blockage -region [list [expr {$west_strip - $partition_halo}] [expr {$south_row - $partition_halo}] \
    [expr {$west_strip + $partition_width + $partition_halo}] [expr {$column_top + $partition_halo}]]

# SRAMs
# The reciprocal table sits at the north-west corner by the input and
# weighting logic, the VBV and complexity memories side by side at the
# north-east corner by the rate controller. All are in R0 with their pins
# facing south.
set core [$block getCoreArea]
set core_llx [micron [$core xMin]]
set core_urx [micron [$core xMax]]
set core_ury [micron [$core yMax]]
set reciprocal [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set rate [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set sram_boxes {}
foreach name $reciprocal {
    set master [[$block findInst $name] getMaster]
    set y [expr {$core_ury - [micron [$master getHeight]]}]
    place_macro -macro_name $name -location [list $core_llx $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend sram_boxes [list $core_llx $y [expr {$core_llx + [micron [$master getWidth]]}] $core_ury]
}
set x $core_urx
set east_llx $core_urx
foreach name [lreverse $rate] {
    set master [[$block findInst $name] getMaster]
    set x [expr {floor(($x - [micron [$master getWidth]]) / $site_width) * $site_width}]
    set y [expr {$core_ury - [micron [$master getHeight]]}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set east_llx $x
    set x [expr {$x - $sram_gap}]
}
lappend sram_boxes [list $east_llx $y $core_urx $core_ury]

# Keep-outs
foreach box $sram_boxes {
    lassign $box llx lly urx ury
    create_blockage -region [list [expr {max($core_llx, $llx - $sram_halo_x)}] [expr {$lly - $sram_halo_y}] \
        [expr {min($core_urx, $urx + $sram_halo_x)}] $ury]
}
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Pins
# The grade is a drop-in for the 115 MHz part, so every signal pin is
# copied shape for shape from the PINS section of that part's routed DEF.
# Each pin there is one rectangle on one layer, placed in orientation N.
set def [open $::env(RELEASED_TOP)]
set name ""
set copied 0
foreach line [split [read $def] \n] {
    if {[regexp {^\s*- (\S+) \+ NET .* \+ USE (SIGNAL|CLOCK)} $line -> port]} {
        set name $port
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set rect [list $layer $x1 $y1 $x2 $y2]
    } elseif {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> x y orientation]} {
        if {$orientation ne "N"} {
            error "pins: $name is placed in $orientation in the released top"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name of the released top is not a port here"
        }
        lassign $rect layer x1 y1 x2 y2
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[$db getTech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus PLACED
        set name ""
        incr copied
    }
}
close $def
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] has no pin in the released top"
    }
}
puts "pins: $copied copied from $::env(RELEASED_TOP)"
set_layers

# Scan flops
source [file join $flow_dir scan_swap.tcl]

# Power grid
source [file join $flow_dir top pdn.tcl]

# Spare cells
source [file join $flow_dir spare_cells.tcl]

report_design_area
write_stage floorplan
