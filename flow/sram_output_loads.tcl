# SRAM output loads, repaired on the routed database
# Repair before routing sees estimated wires, and where it left an SRAM
# output driving a long wire to a buffer, the extracted load can pass the
# pin's limit. Such a buffer is moved beside its pin and its two nets are
# routed again. Every other cell and wire stays as routed.

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# The route stage's parasitics predate its antenna repair, so the routed
# database is extracted again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/loads_before.spef
write_corner_spefs loads_before
read_corner_spefs loads_before

# Outputs over the margin
# The SRAMs' Liberty allows 64 fF on an output. We keep a tenth below it at
# the slow corner, where the wires are heaviest, because sign-off extracts
# again and reads a few tenths of a femtofarad apart.
set load_limit [expr {0.9 * 0.064}]
set slow [lindex $corners 0]
set moves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set load [get_property [get_nets -of_objects [get_pins $pin_name]] capacitance]
        if {$load <= $load_limit} {
            continue
        }
        set sinks {}
        foreach sink [$net getITerms] {
            if {$sink ne $iterm} {
                lappend sinks $sink
            }
        }
        set buffer [[lindex $sinks 0] getInst]
        if {[llength $sinks] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            error "sram loads: $pin_name carries [format %.4f $load] pF and its load is no single buffer"
        }
        puts [format "sram loads: %s carries %.4f pF at %s, buffer %s" $pin_name $load $slow [$buffer getName]]
        lappend moves [list $iterm $buffer]
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Each buffer goes outside the SRAM's keep-out on the side nearest its
# pin, and is legalized among the locked cells.
global_route -start_incremental
set clearance [dbu [expr {max($sram_halo_x, $sram_halo_y) + 2.0}]]
foreach move $moves {
    lassign $move iterm buffer
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set owner [[$iterm getInst] getBBox]
    set master [$buffer getMaster]
    set sides [list \
        [list [expr {$x - [$owner xMin]}] [expr {[$owner xMin] - $clearance - [$master getWidth]}] $y] \
        [list [expr {[$owner xMax] - $x}] [expr {[$owner xMax] + $clearance}] $y] \
        [list [expr {$y - [$owner yMin]}] $x [expr {[$owner yMin] - $clearance - [$master getHeight]}]] \
        [list [expr {[$owner yMax] - $y}] $x [expr {[$owner yMax] + $clearance}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    lassign [$buffer getLocation] old_x old_y
    $buffer setPlacementStatus PLACED
    $buffer setLocation $x $y
    foreach buffer_iterm [$buffer getITerms] {
        set net [$buffer_iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "sram loads: %s moved from %.2f %.2f um toward %.2f %.2f um" [$buffer getName] \
        [micron $old_x] [micron $old_y] [micron $x] [micron $y]]
}
detailed_placement
check_placement -verbose
foreach move $moves {
    set buffer [lindex $move 1]
    lassign [$buffer getLocation] x y
    puts [format "sram loads: %s placed at %.2f %.2f um" [$buffer getName] [micron $x] [micron $y]]
}
global_route -end_incremental
detailed_route -output_drc $out_dir/loads_drc.rpt -droute_time_limit $route_time_limit
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "wiring faults: [wiring_faults]"
write_stage loads

# Limits and timing at each corner on the new wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/loads.spef
write_corner_spefs loads
read_corner_spefs loads
report_results
foreach move $moves {
    set pin_name "[[[lindex $move 0] getInst] getName]/[[[lindex $move 0] getMTerm] getName]"
    set load [get_property [get_nets -of_objects [get_pins $pin_name]] capacitance]
    puts [format "sram loads: %s now carries %.4f pF" $pin_name $load]
    if {$load > $load_limit} {
        error "sram loads: $pin_name is still over the margin"
    }
}
set violations [list [sta::max_capacitance_violation_count] [sta::max_slew_violation_count] \
    [sta::max_fanout_violation_count]]
puts "limits: capacitance, slew and fanout violations $violations"
if {$violations ne {0 0 0}} {
    error "the repaired database breaks a limit"
}
foreach view $corners {
    set setup [corner_slack max $view]
    set hold [corner_slack min $view]
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $view $setup $hold]
    if {$setup < 0 || $hold < 0} {
        error "timing at $view misses after the SRAM load repair"
    }
}
