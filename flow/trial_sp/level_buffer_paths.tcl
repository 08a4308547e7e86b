# Level buffer paths and SRAM clock advances of the partition at one corner
# STAGE names an earlier stage's database, timed on estimated parasitics.

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_db $out_dir/$stage.odb
read_sdc $::env(SDC)
set_layers
set block [ord::get_db_block]

# Before the tree the clocks are ideal, and each SRAM clock pin is set
# clock_advance ahead, as the tree will build it.
if {$stage eq "place"} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $early_clock_pins $master]} {
            foreach pin [dict get $early_clock_pins $master] {
                set_clock_latency [expr {-$clock_advance}] [get_pins "[$inst getName]/$pin"]
            }
        }
    }
}
switch $stage {
    final   { read_spef $out_dir/final_$corner.spef }
    groute  { estimate_parasitics -global_routing }
    default { estimate_parasitics -placement }
}
set failures 0

proc result {ok text} {
    puts "LEVEL BUFFER $text"
    if {!$ok} {
        incr ::failures
    }
}

proc center {box} {
    return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Worst path of a group, with the cells between its ends
proc worst {name side min_slack args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
    if {![llength $paths]} {
        result 0 "$name: no path found"
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {$cell ni $cells} {
            lappend cells $cell
        }
    }
    result [expr {$slack >= $min_slack}] [format "%s: %s slack %.3f ns, %s to %s, %d cells" $name \
        [expr {$slack >= $min_slack ? "met" : "MISSED"}] $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [expr {[llength $cells] - 2}]]
}

set srams {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    set inst [$block findInst $name]
    if {[dict exists $early_clock_pins [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
if {![llength $srams]} {
    result 0 "no SRAM of [dict keys $early_clock_pins] in $stage.odb"
}

# Clock advance of each SRAM against the registers' mean arrival
# The 0.8 ns floor holds at the slow corner, where the SRAMs' hold is
# longest; at the others the whole tree is faster and the advance shrinks
# with it.
if {$stage ne "place"} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[dict exists $early_clock_pins [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean [expr {$total / $count}]
    foreach inst $srams {
        foreach name [dict get $early_clock_pins [[$inst getMaster] getName]] {
            set arrival [get_property [get_pins "[$inst getName]/$name"] arrival_max_rise]
            set advance [expr {$mean - $arrival}]
            set judged [expr {$corner eq "slow_1p08V_125C"}]
            set ok [expr {!$judged || $advance >= 0.8}]
            result $ok [format "advance %s/%s: %s %.3f ns ahead of the registers' mean arrival %.3f ns (%d registers)%s" \
                [$inst getName] $name [expr {!$judged ? "shown" : $ok ? "met" : "MISSED"}] $advance $mean $count \
                [expr {$judged ? ", floor 0.8 ns" : ", judged at the slow corner alone"}]]
        }
    }
}

# Captures: the register on each data pin's net, with no cell between
set captures {}
set far 0.0
set far_name ""
set bad {}
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [center [$iterm getBBox]] pin_x pin_y
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
            }
        }
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"} {
            lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        set capture [$load getInst]
        lappend captures $capture
        lassign [center [$capture getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $far} {
            set far $distance
            set far_name [$capture getName]
        }
    }
}
result [expr {![llength $bad]}] [expr {[llength $bad] ? "captures: MISSED, [llength $bad] data pins not straight into one register, such as [lindex $bad 0]" \
    : "captures: met, [llength $captures] registers, each fed straight from its data pin"}]
result [expr {$far <= 100.0}] [format "capture distance: %s, at most %.1f um from the data pin (%s), limit 100 um" \
    [expr {$far <= 100.0 ? "met" : "MISSED"}] $far $far_name]

# Read: into the captures, and on from them
set capture_pins [get_pins -of_objects [get_cells [lmap cell $captures {$cell getName}]] -filter "name == CLK"]
proc scope {view} {
    return [expr {[llength $::corners] > 1 ? [list -scenes $view] : {}}]
}
foreach view $corners {
    worst "read into the captures, $view" max 0.0 -from [get_cells [lmap inst $srams {$inst getName}]] {*}[scope $view]
    worst "read from the captures, $view" max 0.0 -from $capture_pins {*}[scope $view]
}

# Inputs of each SRAM, setup and hold
foreach inst $srams {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *BIST* $pin]
                && $pin ni [dict get $early_clock_pins [[$inst getMaster] getName]]} {
            lappend inputs "[$inst getName]/$pin"
        }
    }
    foreach view $corners {
        worst "inputs of [$inst getName], setup, $view" max 0.0 -to [get_pins $inputs] {*}[scope $view]
        worst "inputs of [$inst getName], hold, $view" min 0.0 -to [get_pins $inputs] {*}[scope $view]
    }
}

if {$failures} {
    puts "LEVEL BUFFER FAIL: $failures figures missed at $stage"
    exit 1
}
puts "LEVEL BUFFER PASS at $stage"
