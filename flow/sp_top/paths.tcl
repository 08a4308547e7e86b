# The east configuration queue's paths and each SRAM's clock advance on the
# routed top, at one corner on its own parasitics: the write into the
# queue's registers and clock gates, the queue's read into the rate
# controller's SRAM data registers, and each SRAM clock pin's advance on
# the registers' mean arrival against the window of trim_low to trim_high.
# Prints one PATHS line a figure and PATHS PASS or FAIL.

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]

read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers
read_spef $out_dir/final_$corner.spef

set failures 0
proc queue_path {name ends} {
    global failures
    set paths [find_timing_paths -path_delay max -path_group clk_core {*}$ends -group_path_count 1]
    if {![llength $paths]} {
        puts "PATHS queue_$name: no path found"
        incr failures
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set ok [expr {$slack >= 0.0}]
    puts [format "PATHS queue_%s: %s slack %.3f ns at %s, %s to %s" $name [expr {$ok ? "met" : "MISSED"}] $slack \
        $::corner $start $end]
    if {!$ok} {
        incr failures
    }
}

# The write is decoded from the input registers, so it is taken from any
# start; reset paths are in a group of their own and left out.
set queue [get_cells u_east_config.*]
queue_path write [list -to $queue]
queue_path read [list -from $queue -to [get_cells u_rate.ram_data*]]

# SRAM clock advance
proc rise_arrival {pin_name} {
    with_output_to_variable text {report_arrival -digits 4 $pin_name}
    if {![regexp {\(clk_core \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin_name"
    }
    return $late
}
set mean [mean_clock_arrival clk_core $corner]
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $early_clock_pins $master]} {
        continue
    }
    foreach pin [dict get $early_clock_pins $master] {
        set advance [expr {$mean - [rise_arrival "[$inst getName]/$pin"]}]
        set ok [expr {$advance >= $trim_low - 1e-4 && $advance <= $trim_high + 1e-4}]
        puts [format "PATHS advance: %s %s %.3f ns ahead of the registers' mean of %.3f ns, window %.2f to %.2f ns" \
            [expr {$ok ? "met" : "MISSED"}] [$inst getName]/$pin $advance $mean $trim_low $trim_high]
        incr pins
        if {!$ok} {
            incr failures
        }
    }
}
if {!$pins} {
    puts "PATHS advance: no SRAM clock pin"
    incr failures
}

if {$failures} {
    puts "PATHS FAIL: $failures figures missed or missing"
    exit 1
}
puts "PATHS PASS"
