# Clock tree of either level, then repair of setup and hold

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/place.odb
read_sdc $::env(SDC)
set_layers
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins
# The tree builder ignores latencies set on pins, so the SRAM clock pins
# are taken off the clock net now and given their own early branches once
# the registers' tree stands.
set early_groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $early_clock_pins $master]} {
        continue
    }
    set pins {}
    foreach name [dict get $early_clock_pins $master] {
        set iterm [$inst findITerm $name]
        $iterm disconnect
        lappend pins $iterm
    }
    lappend early_groups $inst $pins
}

# Register tree
# At the top the partitions' clock pins are sinks too. Their timing views
# give the latency inside, and the tree builder balances them with it
# against the top's own registers.
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $skew_limit
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival of the rising clock at a pin, at the first corner; empty
# where the pin sees only the inverted clock
proc rise_arrival {pin_name} {
    set scope [expr {[llength $::corners] > 1 ? [list -scene $::corner] : {}}]
    with_output_to_variable text {report_arrival {*}$scope -digits 4 $pin_name}
    if {[regexp {\(clk_core \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SRAM clock branches
# Inside the tree no tap lies early enough near the SRAMs, so each SRAM gets
# its own chain of strong buffers from the clock pin, one every 500 um, and
# a last buffer below its clock pins to keep their slew sharp. At the top
# the chain climbs the west or the east strip, whichever is nearer, because
# the partitions' column is closed to cells.
set clock_port [$block findBTerm clk_core]
set root_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max([micron [$port_box xMin]], [micron [$core xMin]] + 2.0), [micron [$core xMax]] - 2.0)}]
set port_y [expr {min(max([micron [$port_box yMin]], [micron [$core yMin]] + 2.0), [micron [$core yMax]] - 2.0)}]
set corridors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        set box [$inst getBBox]
        set corridors [list [expr {([micron [$core xMin]] + [micron [$box xMin]]) / 2}] \
            [expr {([micron [$core xMax]] + [micron [$box xMax]]) / 2}]]
    }
}

proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    return $net
}

set stage_length 500.0
set index 0
set branch_inputs {}
foreach {inst pins} $early_groups {
    set x 0.0
    set y 1e9
    foreach iterm $pins {
        lassign [center $iterm] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {min($y, $pin_y)}]
    }
    set y [expr {$y - $sram_halo_y - 2 * $row_height}]
    set turn $x
    foreach corridor $corridors {
        if {$turn == $x || abs($corridor - $x) < abs($turn - $x)} {
            set turn $corridor
        }
    }
    set waypoints [list $port_x $port_y $turn $port_y $turn $y $x $y]
    set length 0.0
    foreach {x0 y0} [lrange $waypoints 0 end-2] {x1 y1} [lrange $waypoints 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set stages [expr {max(1, int(ceil($length / $stage_length)))}]
    set net $root_net
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {$stage * $length / $stages}]
        foreach {x0 y0} [lrange $waypoints 0 end-2] {x1 y1} [lrange $waypoints 2 end] {
            set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$along <= $span} {
                set share [expr {$span > 0 ? $along / $span : 0}]
                set bx [expr {$x0 + $share * ($x1 - $x0)}]
                set by [expr {$y0 + $share * ($y1 - $y0)}]
                break
            }
            set along [expr {$along - $span}]
        }
        set master [expr {$stage < $stages ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
        set net [add_buffer $master "clock_sram${index}_$stage" $net $bx $by]
        if {$stage == 0} {
            lappend branch_inputs [[$block findInst "clock_sram${index}_$stage"] findITerm A]
        }
    }
    foreach iterm $pins {
        $iterm connect $net
    }
    incr index
}
detailed_placement
estimate_parasitics -placement

proc sram_arrivals {} {
    set arrivals {}
    foreach {inst pins} $::early_groups {
        set latest 0.0
        foreach iterm $pins {
            set latest [expr {max($latest, [rise_arrival [pin_name $iterm]])}]
        }
        lappend arrivals $latest
    }
    return $arrivals
}

# Register delay
# Where the SRAMs' chains are too slow for the advance, the registers' tree
# is put behind buffers at its root until the advance holds.
set root_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $branch_inputs} {
        lappend root_loads $iterm
    }
}
set delays 0
set net $root_net
while {1} {
    set mean [mean_clock_arrival clk_core $corner]
    set latest [tcl::mathfunc::max {*}[sram_arrivals]]
    puts [format "clock: registers at %.3f ns on average, latest SRAM clock pin at %.3f ns, %d root delay buffers" \
        $mean $latest $delays]
    if {$mean - $latest >= $clock_advance || $delays >= 12} {
        break
    }
    set net [add_buffer sg13g2_buf_2 "clock_delay_$delays" $net $port_x [expr {$port_y + ($delays % 2 ? 1 : -1) * $row_height}]]
    foreach iterm $root_loads {
        $iterm disconnect
        $iterm connect $net
    }
    incr delays
    detailed_placement
    estimate_parasitics -placement
}

# An SRAM far ahead of the others gets buffers at the start of its chain,
# so that every advance stays near the planned one.
set index 0
foreach input $branch_inputs {
    set trims 0
    while {$trims < 12} {
        set arrival [lindex [sram_arrivals] $index]
        if {$mean - $arrival < $clock_advance + 0.2} {
            break
        }
        set net [add_buffer sg13g2_buf_2 "clock_sram${index}_trim$trims" [$input getNet] $port_x $port_y]
        $input disconnect
        $input connect $net
        incr trims
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "clock: SRAM %d at %.3f ns after %d buffers ahead of its chain" $index [lindex [sram_arrivals] $index] $trims]
    incr index
}

foreach net [$block getNets] {
    if {[regexp {^clock_(sram|delay)} [$net getName]]} {
        set_dont_touch [$net getName]
    }
}

# Constraints again, now against the built tree
read_sdc $::env(SDC)
set_layers
estimate_parasitics -placement
report_clock_latency
set mean [mean_clock_arrival clk_core $corner]
foreach {inst pins} $early_groups {
    foreach iterm $pins {
        set arrival [rise_arrival [pin_name $iterm]]
        puts [format "clock: %s at %.3f ns, %.3f ns ahead of the registers" [pin_name $iterm] $arrival [expr {$mean - $arrival}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        puts [format "clock: %s/clk_core at %.3f ns, registers at %.3f ns" [$inst getName] [rise_arrival "[$inst getName]/clk_core"] $mean]
    }
}

# Repair
repair_design
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose
write_stage cts

# Results
estimate_parasitics -placement
report_results
