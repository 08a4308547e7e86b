# Trial partition floorplan of release 4.0

source [file join [file dirname [info script]] .. setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Measured area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [micron [$twin getWidth]] * [micron [$twin getHeight]] - $area}]
    }
}

# Spare cells, each group with a tie cell for every eight tied pins
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "outline: no master $name"
    }
    return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set group_area 0.0
set tied_pins 0
foreach name $spare_group {
    set group_area [expr {$group_area + [master_area $name]}]
    foreach mterm [[$db findMaster $name] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
                && [$mterm getName] ni {CLK SCE SCD}} {
            incr tied_pins
        }
    }
}
set group_area [expr {$group_area + (($tied_pins + 7) / 8) * [master_area sg13g2_tielo]}]
set spare_area [expr {$spare_groups * $group_area}]

# Outline
# The width is the top's. Rows are added until the core holds the grown
# cells and the SRAMs at the utilization.
set final_area [expr {($cell_area + $scan_area) * $growth + $sram_hold_area + $spare_area}]
set core_area [expr {($final_area + $macro_area) / $utilization}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "outline: core width $core_width um is off the $site_width um site grid"
}
set rows [expr {int(ceil($core_area / ($core_width * $row_height) - 1e-9))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.0f um2, scan twins +%.0f, growth x%.3f, SRAM input hold +%.0f, spare cells +%.0f (%d groups of %.1f) gives %.0f" \
    $cell_area $scan_area $growth $sram_hold_area $spare_area $spare_groups $group_area $final_area]
puts [format "outline: macros %.0f um2, core at %.0f%% %.0f um2, %.2f um wide, so %d rows of %.2f um (%.2f rows needed)" \
    $macro_area [expr {100 * $utilization}] $core_area $core_width $rows $row_height \
    [expr {$core_area / ($core_width * $row_height)}]]
puts [format "outline: core %.2f x %.2f um (%.0f um2, %.1f%% at the estimate), die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100 * ($final_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Level buffer SRAMs
# Lane 0 sits west of lane 1, both flush with the north-east corner of the
# core and unrotated, so that their pins face the lanes to the south.
set core [$block getCoreArea]
set core_urx [micron [$core xMax]]
set core_ury [micron [$core yMax]]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set x $core_urx
foreach name [lreverse $srams] {
    set master [[$block findInst $name] getMaster]
    set x [expr {floor(($x - [micron [$master getWidth]]) / $site_width) * $site_width}]
    set y [expr {$core_ury - [micron [$master getHeight]]}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x - $sram_gap}]
}
set sram_llx [expr {$x + $sram_gap}]
set sram_lly $y

# Keep-outs
create_blockage -region [list [expr {$sram_llx - $sram_halo_x}] [expr {$sram_lly - $sram_halo_y}] $core_urx $core_ury]
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Pins
# Each signal pin keeps release 2.2's edge, layer, shape and order along
# its edge, at its height scaled to the new die, on its own track, and at
# least the spacing that its edge had.
set source_def [open $::env(PIN_SOURCE)]
set source_text [read $source_def]
close $source_def
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $source_text -> old_width old_height]} {
    error "pins: no DIEAREA in $::env(PIN_SOURCE)"
}
set old_width [micron $old_width]
set old_height [micron $old_height]
set pin_list {}
set name ""
foreach line [split $source_text \n] {
    if {[regexp {^\s*- (\S+) \+ NET .* \+ USE (SIGNAL|CLOCK)} $line -> port]} {
        set name $port
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set rect [list $layer $x1 $y1 $x2 $y2]
    } elseif {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> x y orientation]} {
        if {$orientation ne "N"} {
            error "pins: $name is placed in $orientation in release 2.2"
        }
        set x [micron $x]
        set y [micron $y]
        if {$x < 1.0} {
            set edge west
        } elseif {$x > $old_width - 1.0} {
            set edge east
        } else {
            error "pins: $name is on neither the west nor the east edge"
        }
        lappend pin_list [list $edge $name $x $y $rect]
        set name ""
    }
}
set pitch {Metal2 0.48 Metal3 0.42}
set placed 0
foreach edge $pin_edges {
    set pins [lsort -real -index 3 [lsearch -all -inline -index 0 $pin_list $edge]]
    set previous ""
    set spacing 1e9
    foreach pin $pins {
        if {$previous ne ""} {
            set spacing [expr {min($spacing, [lindex $pin 3] - $previous)}]
        }
        set previous [lindex $pin 3]
    }
    set last -1e9
    set first ""
    foreach pin $pins {
        lassign $pin edge name x y rect
        lassign $rect layer x1 y1 x2 y2
        set step [dict get $pitch $layer]
        set offset [expr {$y - $step * floor($y / $step + 1e-9)}]
        set position [expr {round(($y * $die_height / $old_height - $offset) / $step) * $step + $offset}]
        while {$position < $last + $spacing - 1e-6} {
            set position [expr {$position + $step}]
        }
        if {$first eq ""} {
            set first $position
        }
        set last $position
        if {$edge eq "east"} {
            set x [expr {$x - $old_width + $die_width}]
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: $name of release 2.2 is not a port here"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[$db getTech] findLayer $layer] [expr {[dbu $x] + $x1}] [expr {[dbu $position] + $y1}] \
            [expr {[dbu $x] + $x2}] [expr {[dbu $position] + $y2}]
        $pin setPlacementStatus PLACED
        incr placed
    }
    puts [format "pins: %d on the %s edge, from %.2f to %.2f um" [llength $pins] $edge $first $last]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] has no pin in release 2.2"
    }
}
puts "pins: $placed placed from $::env(PIN_SOURCE)"
set_layers

# Scan flops
# The kit's scan swap must come before the power grid.
source [file join $flow_dir scan_swap.tcl]

# Level buffer captures
# The SRAMs' data nets are kept as synthesized, one pin to one register.
# The read path has about 2 ns in hand here, so the timing-driven placer
# no longer holds the captures at the pins, and its early spread drew two
# data nets long enough that their repair put buffers on them.
set captures 0
foreach name $srams {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "captures: $name/[[$iterm getMTerm] getName] does not drive one register alone"
        }
        $net setDoNotTouch 1
        incr captures
    }
}
puts "captures: $captures SRAM data nets kept as synthesized"

# Power grid
source [file join $flow_dir trial pdn.tcl]

# Spare cells
source [file join $flow_dir spare_cells.tcl]

report_design_area
write_stage floorplan
