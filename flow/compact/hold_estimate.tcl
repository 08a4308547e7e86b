# Hold repair of the placed top, estimated before the clock tree
# The clocks are still ideal here, so the tree's skew target is added to the
# hold uncertainty, every net gets the compact's slew limit as at the tree
# stage, and hold is repaired to the compact's margin. Only the counts are
# kept: no database is written.

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] sides.tcl]

read_db $out_dir/place.odb
read_sdc $::env(SDC)
set_layers
set block [ord::get_db_block]

side_report "placed"

# The SRAM clock pins are reached clock_advance ahead of the registers, as
# the tree will build them. The partitions' own latency is left out of
# ideal clocks, so they stand balanced with the registers, as the tree
# balances them.
proc ideal_tree {skew} {
    foreach clock [all_clocks] {
        set_clock_uncertainty -hold [expr {0.05 + $skew}] $clock
    }
    foreach {master pins} $::early_clock_pins {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master} {
                foreach pin $pins {
                    set_clock_latency [expr {-$::clock_advance}] [get_pins "[$inst getName]/$pin"]
                }
            }
        }
    }
}
ideal_tree 0.0
set_max_transition $data_slew_limit [current_design]
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC)

# Repair at the margin alone, then with the skew target on top of it; the
# second count bounds what a tree of that skew needs.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
proc hold_count {label skew} {
    ideal_tree $skew
    estimate_parasitics -placement
    report_worst_slack -min
    repair_hold $::hold_margin
    set added [dict create]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::before [$inst getName]] && [string match hold* [$inst getName]]} {
            dict set added [$inst getName] 1
            set master [$inst getMaster]
            set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
        }
    }
    puts [format "hold estimate %s: %d buffers, %.0f um2, at a margin of %.2f ns and a skew of %.2f ns" \
        $label [dict size $added] $area $::hold_margin $skew]
    side_report "hold estimate $label" $added
}
hold_count "without skew" 0.0
hold_count "at the skew target" $skew_target
detailed_placement
report_worst_slack -min
