# Trial partition floorplan of the 135 MHz grade
# The released floorplan scripts are inputs of releases 1.0 and 1.1 and
# stay as they are, so this one repeats their steps with the grade's own
# outline, pins and spare cells.

source [file join [file dirname [info script]] .. setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Outline
# The 115 MHz partition's die, with the same core margins
lassign $die_size die_width die_height
puts [format "outline: die %.2f x %.2f um" $die_width $die_height]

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

# Spare cells
source [file join $flow_dir spare_cells.tcl]

report_design_area
write_stage floorplan
