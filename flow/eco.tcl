# Functional ECO on the routed top: the released database takes on the
# netlist of the changed RTL, and only what changed is placed and routed.

source [file join [file dirname [info script]] setup.tcl]
source $::env(ECO_HOOKS)

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

proc cell_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $table
}
set before [cell_table]

# New netlist
# Registers, blocks and ports pair by name. The cones whose function
# changed come from the new netlist, the cells that no longer serve go, and
# the nets whose pins changed lose their wires.
global_route -start_incremental
set changed_nets [take_netlist $::env(ECO_NETLIST)]
puts "eco: $changed_nets nets with other pins"
read_sdc $::env(SDC)


# Placement of the new cells
# Fill cells give way everywhere and come back at the end. Every cell that
# kept its master and place, decap cells too, is locked, so placement and
# repair move only new cells and those that the netlist change touched.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed fill cells taken out"

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] cells locked"

# Tiles under dense wiring
# A new cell's pins are reached through Metal2 and Metal3. Where the
# released wires already take much of those layers over the free sites,
# the incremental global route takes off the wires that pass over a new
# cell, and they are routed again. Partial blockages over those tiles
# (ECO_WIRED_TILES, from flow/eco_wiring_map.py) cap their density below
# what the locked cells already take, so that the placer puts the new
# cells where the layers above have room. They go again before the
# placement is checked.
source $::env(ECO_WIRED_TILES)
set eco_tile_density 0.5
set held_tiles [hold_off_regions $eco_wired_tiles $eco_tile_density]
puts "eco: [llength $held_tiles] blockages over densely wired tiles"

# The new cone of the rate decision spans the receive registers of all four
# partitions, so its cells are placed by timing rather than beside the first
# pin that they meet. Repair aims past zero because the routed wires in the
# crowded east strip come out longer than their estimates, by about 1.1 ns
# on the decision's paths to the chosen registers.
set eco_setup_margin 1.0
global_placement -timing_driven
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
foreach blockage $held_tiles {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose
write_stage eco_place

# Routing of the changed nets, and repair on their extracted wires with the
# other cells still locked
# The session extracts at nominal capacitance, while the slow corner takes
# 1.12 times that, which cost the decision's paths about 0.35 ns against
# sign-off. Repair therefore aims at the ECO's setup goal of 0.65 ns plus
# 0.45 ns.
set eco_routed_margin 1.1
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_drc.rpt -droute_time_limit $route_time_limit
repair_eco_routes $eco_routed_margin $hold_margin $route_time_limit
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill, checks and results
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "wiring faults: [wiring_faults]"
drt::check_drc -output_file $out_dir/final_drc.rpt

# What the ECO changed, against the released database
set final [cell_table]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set changes [open $out_dir/eco_cells.txt w]
dict for {name entry} $final {
    if {[string match sg13g2_fill_* [lindex $entry 0]]} {
        continue
    }
    if {![dict exists $before $name]} {
        dict incr counts added
        puts $changes "added $name [lindex $entry 0]"
        continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [lindex $entry 0]} {
        dict incr counts resized
        puts $changes "resized $name $master [lindex $entry 0]"
    }
    if {$x != [lindex $entry 1] || $y != [lindex $entry 2]} {
        dict incr counts moved
        puts $changes "moved $name [micron $x] [micron $y] [micron [lindex $entry 1]] [micron [lindex $entry 2]]"
    }
}
dict for {name entry} $before {
    if {![string match sg13g2_fill_* [lindex $entry 0]] && ![dict exists $final $name]} {
        dict incr counts removed
        puts $changes "removed $name [lindex $entry 0]"
    }
}
close $changes
puts "eco cells: [dict get $counts added] added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved (fill cells aside)"

write_stage final
write_verilog $out_dir/final.v

set layouts [list $cell_dir/gds/sg13g2_stdcell.gds]
foreach macro $macros {
    lappend layouts $sram_dir/gds/$macro.gds
}
foreach name $blocks {
    lappend layouts $::env(BLOCK_DIR)/$name/final.gds
}
write_layout_gds $out_dir/final.gds $::env(PLATFORM_DIR)/sg13g2.lyt $layouts $blocks \
    {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

report_results
