# One round of the SRAM clock trim on the routed top
# Routing moves each SRAM's advance by up to a tenth of a nanosecond either
# way from what the tree stage saw. With the advance of each SRAM clock pin
# measured on the routed top (ADVANCE, from flow/sp_top/clock_advance.tcl),
# an SRAM ahead of trim_high gets a buffer before the last buffer of its
# chain, and one behind trim_low loses a trim buffer of its chain. Only the
# nets so changed are routed again, and every other cell stays locked where
# it is. Prints "trim: within" and writes nothing when every SRAM lies in
# the window.

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]

read_db $out_dir/route.odb
set block [ord::get_db_block]

set file [open $::env(ADVANCE)]
set late {}
set early {}
set measured 0
foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    if {[llength $line] != 3 || [lindex $line 0] ne "advance" || ![string is double -strict [lindex $line 2]]} {
        error "unparsed line in $::env(ADVANCE): $line"
    }
    lassign $line - name advance
    incr measured
    if {$advance > $trim_high} {
        lappend late $name
    } elseif {$advance < $trim_low} {
        lappend early $name
    }
}
close $file
if {$measured == 0} {
    error "no SRAM advance in $::env(ADVANCE)"
}
if {![llength $late] && ![llength $early]} {
    puts "trim: within $trim_low to $trim_high ns at all $measured SRAM clock pins"
    exit 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Trim buffers of a chain: the tree stage's and this stage's, upstream of
# the SRAM pin along the chain's own buffers
proc chain_trims {iterm} {
    set trims {}
    set inst [driver_of [$iterm getNet]]
    while {$inst ne "" && [regexp {^clock_sram} [$inst getName]]} {
        if {[string match *trim* [$inst getName]]} {
            lappend trims $inst
        }
        set inst [driver_of [[$inst findITerm A] getNet]]
    }
    return $trims
}

# Trim buffers are named on from those already in the database.
set added 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_sram_trim_(\d+)$} [$inst getName] -> number]} {
        set added [expr {max($added, $number + 1)}]
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# The tree stage keeps its SRAM chains out of repair, and the mark is
# lifted from a chain's nets for the edit and set again after it.
proc touch {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}
proc keep {nets} {
    foreach net $nets {
        $net setDoNotTouch 1
    }
}

# A buffer before the chain's last buffer, where it drives one input
foreach name $late {
    lassign [split $name /] inst_name pin_name
    set last [driver_of [[[$block findInst $inst_name] findITerm $pin_name] getNet]]
    set input [$last findITerm A]
    set net [$input getNet]
    touch $net
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $trim_buffer] "clock_sram_trim_$added"]
    set trim_net [odb::dbNet_create $block "clock_sram_trim_${added}_clock"]
    $trim_net setSigType CLOCK
    $input disconnect
    [$trim findITerm A] connect $net
    [$trim findITerm X] connect $trim_net
    $input connect $trim_net
    keep [list $net $trim_net]
    lassign [$last getLocation] x y
    $trim setLocation $x $y
    $trim setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "trim: [$trim getName] before [$last getName] for $name"
    incr added
}

# A trim buffer out of the chain, its loads joined to its input
foreach name $early {
    lassign [split $name /] inst_name pin_name
    set trims [chain_trims [[$block findInst $inst_name] findITerm $pin_name]]
    if {![llength $trims]} {
        error "$name is behind $trim_low ns and its chain has no trim buffer to take out"
    }
    set trim [lindex $trims 0]
    if {[string match clock_sram_trim_* [$trim getName]]} {
        error "$name is behind $trim_low ns after [$trim getName] took it ahead of $trim_high ns, so one trim buffer is more than the window"
    }
    set input_net [[$trim findITerm A] getNet]
    set output_net [[$trim findITerm X] getNet]
    touch [list $input_net $output_net]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    puts "trim: [$trim getName] taken out for $name"
    set locked [lsearch -all -inline -not -exact $locked $trim]
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output_net
    keep $input_net
    if {[$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
    }
}

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $out_dir/trim_drc.rpt -droute_time_limit $route_time_limit
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "wiring faults: [wiring_faults]"
write_stage route
