# Trial partition floorplan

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
set final_area [expr {($cell_area + $scan_area) * $growth}]
set core_area [expr {($final_area + $macro_area) / $utilization}]

# Outline
# The partition's outline is chosen so that four of them in a column, with
# the channels and strips, give the block's 1.6:1 die. Core width is then
# linear in core height, and core width times height is the core area.
set slope [expr {$aspect_ratio * $partition_count}]
set fixed_height [expr {($partition_count - 1) * $channel + $north_strip + $south_margin}]
set offset [expr {$aspect_ratio * ($fixed_height + 2 * $partition_count * $core_margin_y) - $west_strip - $east_strip - 2 * $core_margin_x}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $slope * $core_area)) / (2 * $slope)}]
set core_height [snap $core_height $row_height]
set core_width [snap [expr {$slope * $core_height + $offset}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.0f um2, scan twins +%.0f, growth x%.2f gives %.0f, macros %.0f, core at %.0f%% %.0f um2" \
    $cell_area $scan_area $growth $final_area $macro_area [expr {100 * $utilization}] $core_area]
puts [format "outline: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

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
# Rows stop short of the SRAMs, and a hard blockage over the halo and the gap
# keeps the global placer out of the pin edge too.
create_blockage -region [list [expr {$sram_llx - $sram_halo_x}] [expr {$sram_lly - $sram_halo_y}] $core_urx $core_ury]
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Pins
# Broadcast pins spread along the west edge, scan pins near its south
# corner and the clock and reset at mid-height. Outputs and the read-out
# select stay on the east edge below the SRAMs.
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [ports scan_*] -region left:[expr {2 * $row_height}]-40
set_io_pin_constraint -pin_names [concat [ports clk_core] [ports rst_core_n]] -region left:[expr {$middle - 8}]-[expr {$middle + 8}]
set_io_pin_constraint -pin_names [ports bc_*] -region left:50-[expr {$die_height - 10}]
set_io_pin_constraint -pin_names [concat [ports rd_*] [ports bits_*] [ports lvl_*]] \
    -region right:10-[expr {$sram_lly - $sram_halo_y}]
place_pins -hor_layers $pin_layers -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
set_layers

# Scan flops
# The kit's scan swap must come before the power grid.
source [file join $flow_dir scan_swap.tcl]

# Power grid
source [file join $flow_dir trial pdn.tcl]

report_design_area
write_stage floorplan
