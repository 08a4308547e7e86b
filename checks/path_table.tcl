# Slack of the paths that the plan's period table names, on a routed level
# at one corner with its own parasitics, and the SRAM clock advance.
# Prints one PATHS line a path group and PATHS PASS or FAIL.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers
read_spef $out_dir/final_$corner.spef

set failures 0
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]

# Worst path of a group, with its ends and the cells between them
proc group {name min_slack args} {
    global failures
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} {
        puts "PATHS $name: no path found"
        incr failures
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set cells {}
    foreach point $points {
        set pin [get_property $point pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {$cell ni $cells} {
            lappend cells $cell
        }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set ok [expr {$slack >= $min_slack}]
    puts [format "PATHS %s: %s slack %.3f ns, %s to %s, %d cells" $name [expr {$ok ? "met" : "MISSED"}] \
        $slack $start $end [expr {[llength $cells] - 2}]]
    if {!$ok} {
        incr failures
    }
}

# SRAM clock advance against the mean arrival at the flops
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean [expr {$total / $count}]
set least Inf
foreach pin [get_pins -of_objects $macros -filter "name =~ *_CLK"] {
    if {[string match *BIST* [get_name $pin]]} {
        continue
    }
    set advance [expr {$mean - [get_property $pin arrival_max_rise]}]
    set least [expr {min($least, $advance)}]
}
set ok [expr {$least >= 0.8}]
puts [format "PATHS sram_clock_advance: %s least %.3f ns ahead of the flops' mean arrival %.3f ns (%d flops)" \
    [expr {$ok ? "met" : "MISSED"}] $least $mean $count]
if {!$ok} {
    incr failures
}

# SRAM reads and writes
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![string match *BIST* [get_name $pin]] && ![string match *_CLK [get_name $pin]]} {
        lappend inputs $pin
    }
}
group sram_read 0.0 -from $macros
group sram_inputs 0.0 -to $inputs

# The rate decision at the top, and the totals from the partitions
if {[llength [get_cells -quiet u_rate.chosen_*]]} {
    group rate_decision 0.0 -to [get_cells u_rate.chosen_*]
    group bit_totals 0.0 -through [get_pins -of_objects [get_cells u_trial*] -filter "name =~ bits_*"]
}

if {$failures} {
    puts "PATHS FAIL: $failures groups missed"
    exit 1
}
puts "PATHS PASS"
