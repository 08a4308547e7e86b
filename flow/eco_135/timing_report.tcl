# Timing figures of release 2.1's metal-only ECO beside release 2.0's, at
# one corner, in OpenSTA: the final netlist with its corner's SPEF and
# release 2.0's partition views, one session a corner as the timing views
# are written. Prints one "TIMING release corner item value [detail]" line
# an item; flow/eco_135/timing_table.py puts the lines of all runs side by
# side.
#
# Environment: RELEASE (2.0 or 2.1), CORNER, NETLIST, SPEF, SDC, CELL_DIR,
# SRAM_DIR, BLOCK_DIR (the folder of release 2.0's partition views).

set release $::env(RELEASE)
set corner $::env(CORNER)
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_liberty $::env(CELL_DIR)/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
}
read_liberty $::env(BLOCK_DIR)/qte_trial/qte_trial_$corner.lib
read_verilog $::env(NETLIST)
link_design qte_top
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

proc line {item value {detail ""}} {
    puts [string trimright "TIMING $::release $::corner $item $value $detail"]
}

proc path_line {item paths} {
    if {![llength $paths]} {
        line $item - "no path"
        return
    }
    set path [lindex $paths 0]
    line $item [format %.3f [get_property $path slack]] \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# The top's worst paths
path_line worst_setup [find_timing_paths -path_delay max -sort_by_slack]
path_line worst_hold [find_timing_paths -path_delay min -sort_by_slack]

# The new path: from the allocation's registers through the new net into
# flag 4; release 2.0 has no such path, and its line gives flag 4's input.
set flag [get_pins {u_input.error_flags[4]$_DFF_PP0_/D}]
set new_net [get_nets -quiet eco_misaddressed]
if {[llength $new_net]} {
    path_line new_path_setup [find_timing_paths -path_delay max -through $new_net -to $flag -sort_by_slack]
    path_line new_path_hold [find_timing_paths -path_delay min -through $new_net -to $flag -sort_by_slack]
} else {
    line new_path_setup - "no such path"
    line new_path_hold - "no such path"
}
path_line flag4_setup [find_timing_paths -path_delay max -to $flag -sort_by_slack]
path_line flag4_hold [find_timing_paths -path_delay min -to $flag -sort_by_slack]

# Nets that the change taps or reroutes: the worst slack of their loads
foreach name {net4307 _00658_ _08327_} {
    set worst_max Inf
    set worst_min Inf
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[string match spare_* $cell] || [string match u_input.error_flags* $cell]} {
            # The new loads are judged through the new path.
            continue
        }
        set worst_max [expr {min($worst_max, [get_property $pin slack_max])}]
        set worst_min [expr {min($worst_min, [get_property $pin slack_min])}]
    }
    line net_setup_$name [format %.3f $worst_max] "worst setup slack at its release 2.0 loads"
    line net_hold_$name [format %.3f $worst_min] "worst hold slack at its release 2.0 loads"
}

# Clock insertion delay of clk_core at the registers' clock pins, SRAMs and
# the partition aside
set total 0.0
set count 0
set least Inf
set most -Inf
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $ref] || $ref eq "qte_trial"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals "[get_full_name $pin] $arrival"
    set total [expr {$total + $arrival}]
    set least [expr {min($least, $arrival)}]
    set most [expr {max($most, $arrival)}]
    incr count
}
line insertion_mean [format %.3f [expr {$total / $count}]] "clk_core at $count register clock pins"
line insertion_min [format %.3f $least]
line insertion_max [format %.3f $most]
if {[info exists ::env(ARRIVALS)]} {
    set file [open $::env(ARRIVALS) w]
    puts $file [join [lsort $arrivals] \n]
    close $file
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == qte_trial"] -filter "name == clk_core"] {
    line insertion_partition_[get_full_name [get_cells -of_objects $pin]] [format %.3f [get_property $pin arrival_max_rise]]
}
