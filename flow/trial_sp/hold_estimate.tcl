# Hold repair of the placed partition, estimated before the clock tree
# The clocks are still ideal, with each SRAM clock pin clock_advance ahead
# of the registers as the tree will build it. Only the counts are kept: no
# database is written.

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]

read_db $out_dir/place.odb
read_sdc $::env(SDC)
set_layers
set block [ord::get_db_block]

set sram_inputs {}
foreach inst [$block getInsts] {
    if {![dict exists $early_clock_pins [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *BIST* $pin]
                && $pin ni [dict get $early_clock_pins [[$inst getMaster] getName]]} {
            lappend sram_inputs $iterm
        }
    }
}
set sram_pins [lmap iterm $sram_inputs {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
puts "hold estimate inputs: [llength $sram_pins] SRAM input pins on live nets"

proc ideal_tree {skew} {
    foreach clock [all_clocks] {
        set_clock_uncertainty -hold [expr {0.05 + $skew}] $clock
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::early_clock_pins $master]} {
            foreach pin [dict get $::early_clock_pins $master] {
                set_clock_latency [expr {-$::clock_advance}] [get_pins "[$inst getName]/$pin"]
            }
        }
    }
}

proc sram_hold {label} {
    foreach view $::corners {
        set paths [find_timing_paths -path_delay min -to [get_pins $::sram_pins] -scenes $view -sort_by_slack]
        if {![llength $paths]} {
            error "no hold path into the SRAMs at $view"
        }
        set path [lindex $paths 0]
        puts [format "hold estimate %s, %s: SRAM inputs %.3f ns, %s to %s; all ends %.3f ns" $label $view \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [corner_slack min $view]]
    }
}

ideal_tree 0.0
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
sram_hold "before repair"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# New hold buffers, and those of them that lie between a register and an
# SRAM input
proc hold_count {label skew} {
    ideal_tree $skew
    estimate_parasitics -placement
    repair_hold $::hold_margin
    set added [dict create]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::before [$inst getName]]} {
            set master [$inst getMaster]
            dict set added [$inst getName] [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
            set area [expr {$area + [dict get $added [$inst getName]]}]
        }
    }
    set at_sram [dict create]
    foreach iterm $::sram_inputs {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    set driver [$load getInst]
                }
            }
            if {$driver eq "" || ![dict exists $added [$driver getName]]} {
                break
            }
            dict set at_sram [$driver getName] [dict get $added [$driver getName]]
            set input ""
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    set input $pin
                }
            }
            set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
        }
    }
    set sram_area 0.0
    dict for {name cell_area} $at_sram {
        set sram_area [expr {$sram_area + $cell_area}]
    }
    puts [format "hold estimate %s: %d buffers, %.0f um2, of them %d at the SRAM inputs, %.0f um2, at a margin of %.2f ns and a skew of %.2f ns" \
        $label [dict size $added] $area [dict size $at_sram] $sram_area $::hold_margin $skew]
    estimate_parasitics -placement
    sram_hold "$label, repaired"
}
hold_count "without skew" 0.0
hold_count "at the skew bound" $skew_limit
