# Floorplan and scan targets of a placed level
# Reads the level's place.odb, or DATABASE, and prints one PASS or FAIL line a target;
# ends with exit code 1 if any target fails.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source [file join $flow_dir outline.tcl]
source [file join $flow_dir [string map {qte_ ""} $level] settings.tcl]

source [file join $flow_dir read_views.tcl]
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out_dir/place.odb"}]
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
    global failures
    puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc box {object} {
    global unit
    if {[catch {$object getBBox} b]} {
        set b $object
    }
    return [list [expr {[$b xMin] / $unit}] [expr {[$b yMin] / $unit}] [expr {[$b xMax] / $unit}] [expr {[$b yMax] / $unit}]]
}

# Targets of the specification
set limits_file [file join [file dirname $flow_dir] signoff $level.limits.toml]
set top_layer ""
set fh [open $limits_file]
foreach line [split [read $fh] \n] {
    if {[regexp {^top_layer\s*=\s*"([^"]+)"} $line -> top_layer]} {
        break
    }
}
close $fh
if {[string match qte_trial* $level]} {
    set side_targets {bc_* W scan_* W clk_core W rst_core_n W rd_* E bits_* E lvl_* E}
} else {
    set side_targets {in_* W out_* E mux_* N clk_mux N rst_mux_n N scan_* S clk_core S rst_core_n S}
}

set die [box [$block getDieArea]]
lassign $die die_llx die_lly die_urx die_ury
set core [box [$block getCoreArea]]
lassign $core core_llx core_lly core_urx core_ury
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

set cells {}
set srams {}
set partitions {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq "qte_trial"} {
            lappend partitions $inst
        } else {
            lappend srams $inst
        }
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}

# Utilization, (cells + macros) over the core
# Before the clock tree the partition must sit below the target, with room
# for the tree and repair, and above the point where its outline is plainly
# too large.
set measured [expr {100 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $measured $cell_area $macro_area $core_area]
if {[string match qte_trial* $level]} {
    if {[info exists growth]} {
        set floor [format %.1f [expr {53.0 / $growth - 2}]]
        result utilization [expr {$measured <= 53.0 && $measured >= $floor && abs($utilization - 0.53) < 1e-6}] \
            "$detail, placed within $floor% and 53%"
    } else {
        # A grade keeps the released outline, so only the ceiling applies.
        result utilization [expr {$measured <= 53.0}] "$detail, at most 53%"
    }
} else {
    result utilization 1 "$detail, no target at the top"
}
puts "      report_design_area reads:"
report_design_area

# Macro orientation
set bad {}
foreach inst [concat $srams $partitions] {
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
}
result orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "[llength [concat $srams $partitions]] macros in R0, fixed"}]

# SRAMs along the north edge of the core
set bad {}
foreach inst $srams {
    lassign [box $inst] llx lly urx ury
    if {abs($ury - $core_ury) > 0.01} {
        lappend bad [$inst getName]
    }
}
result sram_edge [expr {![llength $bad]}] [expr {[llength $bad] ? "off the north edge: [join $bad]" : "[llength $srams] SRAMs on the north edge"}]

# Keep-outs: no cell within the halo of an SRAM, nor on a partition
set keepouts {}
foreach inst $srams {
    lassign [box $inst] llx lly urx ury
    lappend keepouts [list [$inst getName] [expr {$llx - $sram_halo_x}] [expr {$lly - $sram_halo_y}] \
        [expr {$urx + $sram_halo_x}] [expr {$ury + $sram_halo_y}]]
}
foreach inst $partitions {
    lassign [box $inst] llx lly urx ury
    lappend keepouts [list [$inst getName] $llx $lly $urx $ury]
}
set intruders 0
set example ""
foreach inst $cells {
    lassign [box $inst] llx lly urx ury
    foreach keepout $keepouts {
        lassign $keepout name kllx klly kurx kury
        if {$llx < $kurx - 0.001 && $urx > $kllx + 0.001 && $lly < $kury - 0.001 && $ury > $klly + 0.001} {
            incr intruders
            set example "[$inst getName] in the keep-out of $name"
            break
        }
    }
}
result keepouts [expr {$intruders == 0}] [expr {$intruders ? "$intruders cells, such as $example" : "[llength $keepouts] keep-outs clear"}]

# Pin sides
set bad {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $side_targets {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend bad "$name unplaced"
        continue
    }
    lassign [box [lindex $pins 0]] llx lly urx ury
    set side [expr {$llx <= $die_llx + 0.01 ? "W" : $urx >= $die_urx - 0.01 ? "E" : $lly <= $die_lly + 0.01 ? "S" : $ury >= $die_ury - 0.01 ? "N" : "inside"}]
    if {$want eq "" || $side ne $want} {
        lappend bad "$name on $side, wants [expr {$want eq "" ? "a rule" : $want}]"
    }
    incr counted
}
result pin_sides [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] ports, such as [lindex $bad 0]" : "$counted ports on their edges"}]

# Partition pins: scan near the south corner, clock and reset at
# mid-height, east pins below the SRAMs
if {[string match qte_trial* $level]} {
    set sram_lly $core_ury
    foreach inst $srams {
        set sram_lly [expr {min($sram_lly, [lindex [box $inst] 1])}]
    }
    set middle [expr {($die_lly + $die_ury) / 2}]
    set bad {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            continue
        }
        set y [expr {([lindex [box [lindex $pins 0]] 1] + [lindex [box [lindex $pins 0]] 3]) / 2}]
        if {[string match scan_* $name] && $y > 50} {
            lappend bad [format "%s at y %.2f" $name $y]
        } elseif {$name in {clk_core rst_core_n} && abs($y - $middle) > 20} {
            lappend bad [format "%s at y %.2f" $name $y]
        } elseif {[regexp {^(rd|bits|lvl)_} $name] && $y > $sram_lly} {
            lappend bad [format "%s at y %.2f" $name $y]
        }
    }
    result pin_places [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "scan south-west, clock mid-height, east pins below the SRAMs"}]
}

# Partition column and channels
if {[string match qte_top* $level]} {
    set ratio [expr {($die_urx - $die_llx) / ($die_ury - $die_lly)}]
    result die_ratio [expr {abs($ratio - 1.6) < 0.01}] [format "%.3f:1" $ratio]
    set column [lsort -real -index 1 [lmap inst $partitions {list [$inst getName] [lindex [box $inst] 1] [lindex [box $inst] 3] [lindex [box $inst] 0]}]]
    set names [lmap entry $column {lindex $entry 0}]
    set sorted [lsort -dictionary $names]
    set bad {}
    for {set i 1} {$i < [llength $column]} {incr i} {
        set gap [expr {[lindex $column $i 1] - [lindex $column [expr {$i - 1}] 2]}]
        if {$gap > 40.0 || $gap < 0} {
            lappend bad [format "%.2f um" $gap]
        }
        if {abs([lindex $column $i 3] - [lindex $column 0 3]) > 0.01} {
            lappend bad "[lindex $column $i 0] out of the column"
        }
    }
    result channels [expr {![llength $bad] && $names eq $sorted && [llength $names] == 4}] \
        [expr {[llength $bad] ? [join $bad ", "] : "four partitions, south to north [join $names], channels at most 40 um"}]
}

# Scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_root {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return ""
    }
    foreach pin {CLK A} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [clock_root [$input getNet]]
        }
    }
    return ""
}

# Follows a net through buffers, hold delay cells and inverter pairs to the
# scan inputs and ports it reaches
proc scan_loads {net {inverted 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
            lappend loads [list flop $inst]
        }
    }
    return $loads
}

set flops {}
set plain {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend flops $inst
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain $inst
    }
}
set on_chain [dict create]
set bad {}
set summary {}
foreach {root bits} $scan_chains {
    foreach bit $bits {
        set port [$block findBTerm "scan_in\[$bit\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        if {$net eq "NULL"} {
            lappend bad "scan_in\[$bit\] drives nothing"
            continue
        }
        set length 0
        set domains {}
        set last ""
        set loads [scan_loads $net]
        while {[llength [set next [lsearch -all -inline -index 0 $loads flop]]] == 1} {
            set inst [lindex $next 0 1]
            if {[dict exists $on_chain [$inst getName]]} {
                lappend bad "[$inst getName] twice"
                break
            }
            dict set on_chain [$inst getName] $bit
            set domain [clock_root [[$inst findITerm CLK] getNet]]
            if {$domain ni $domains} {
                lappend domains $domain
            }
            incr length
            set last $inst
            set loads [scan_loads [[$inst findITerm Q] getNet]]
        }
        set ends [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]}}]
        if {"scan_out\[$bit\]" ni $ends} {
            lappend bad "chain $bit stops after $length flops at [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $loads] scan loads)"
        }
        if {$domains ne [list $root]} {
            lappend bad "chain $bit on [join $domains], wants $root"
        }
        # The last flop must not be a synchronizer's first stage: its data
        # would come from a tie cell or another domain.
        if {$last ne ""} {
            set source [driver_of [[$last findITerm D] getNet]]
            while {$source ne "" && [regexp {^sg13g2_(buf|dlygate)} [[[$source getInst] getMaster] getName]]} {
                set source [driver_of [[[$source getInst] findITerm A] getNet]]
            }
            if {$source ne ""} {
                set from [$source getInst]
                set from_master [[$from getMaster] getName]
                if {[string match sg13g2_tie* $from_master] || ([string match sg13g2_sdf* $from_master] \
                        && [clock_root [[$from findITerm CLK] getNet]] ne $root)} {
                    lappend bad "chain $bit ends on a synchronizer's first stage [$last getName]"
                }
            }
        }
        lappend summary "$bit:$length"
    }
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
if {$missing > 0} {
    lappend bad "$missing flops on no chain"
}
if {[llength $plain]} {
    lappend bad "[llength $plain] flops without scan, such as [[lindex $plain 0] getName]"
}
result scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "[llength $flops] flops on chains [join $summary], one domain each"}]

# Shift enable reaches every flop, through a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set reached 0
set widest 0
set pending [list $enable 0]
while {[llength $pending]} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend pending [[$inst findITerm X] getNet] $inverted
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
        } elseif {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* $master] && !$inverted} {
            incr reached
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
result scan_enable [expr {$reached == [llength $flops] && $widest <= 8}] "$reached of [llength $flops] flops, largest fanout $widest"

# Routing layers: the flow's setting and any wire already made
# The router's database gives no shapes of a routed wire, so a routed level
# is judged on its settings and pins here, and its wires by sign-off's
# routing check against the same top layer.
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set highest [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set above 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[catch {$wire getShapes} shapes]} {
        incr routed
        continue
    }
    foreach shape $shapes {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
            incr above
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$shape getTechLayer] getRoutingLevel] > $limit} {
                incr above
            }
        }
    }
}
result layers [expr {$highest <= $limit && $above == 0}] "signals on $signal_layers, $above nets or pins above $top_layer[expr {$routed ? ", wires of $routed routed nets left to sign-off" : ""}]"

if {$failures} {
    puts "layout check of $level: $failures targets missed"
    exit 1
}
puts "layout check of $level: all targets met"
