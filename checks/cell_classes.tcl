# Placed cells of one level by class, each traced to synthesis or to the stage that added it

set level $::env(LEVEL)

proc fail {message} {
    puts "CELLS FAIL $::level: $message"
    exit 1
}

foreach input [list $::env(DATABASE) $::env(NETLIST)] {
    if {![file exists $input]} {
        fail "no input $input"
    }
}

read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(DATABASE)"
}
set units [$block getDbUnitsPerMicron]

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::units * $::units)}]
}

# The database escapes brackets in names, the netlist marks whole names
# as escaped, so both are compared without backslashes.
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Synthesized instances
set synthesized [dict create]
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\($} $line -> master name]} {
        continue
    }
    if {$master in {module input output inout wire assign} || [$db findMaster $master] eq "NULL"} {
        continue
    }
    dict set synthesized $name $master
}
close $netlist
if {![dict size $synthesized]} {
    fail "no cells of the database's library in $::env(NETLIST)"
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Class of one cell
# Spare cells go by their name, ties included. Fill, decap, tap, diode and
# tie cells go by their master, whatever made them. Every other cell is
# either in the synthesized netlist or named by the stage that added it.
proc classify {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [plain [$inst getName]]
    if {[string match spare_* $name]} {
        return spare
    }
    switch -glob -- $cell {
        sg13g2_decap_* { return decap }
        sg13g2_fill_* { return fill }
        sg13g2_tie* { return tie }
    }
    switch -- [$master getType] {
        CORE_WELLTAP { return tap }
        CORE_SPACER { return fill }
        CORE_ANTENNACELL {
            return [expr {[string match partition_diode_* $name] ? "diode_partition" : "diode_router"}]
        }
    }
    if {[dict exists $::synthesized $name]} {
        if {[string match sg13g2_*lgcp_* $cell]} {
            return clock_gate
        }

        # A scan flop counts as its plain twin, so that only a change of
        # size shows as a resized cell.
        set before [dict get $::synthesized $name]
        regsub {^sg13g2_sdf} $cell sg13g2_df cell
        return [expr {$cell eq $before ? "logic" : "logic_resized"}]
    }
    if {[regexp {^(clkbuf_|clock_sram|clock_delay)} $name] || [drives_clock $inst]} {
        return clock_tree
    }
    foreach {pattern class} {
        {^hold\d+$}                            hold
        {^(input|output)\d+$}                  port
        {^(rebuffer|split|clone)\d+$}          setup
        {^remap\d+$}                           rebuilt
        {^(load_slew|max_cap|fanout|wire)\d+$} electrical
        {\.scan_buffer$|^lockup}               scan
    } {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return other
}

set classes {
    logic           "logic, as synthesized"
    logic_resized   "logic, resized"
    clock_gate      "clock gates"
    clock_tree      "clock tree buffers"
    setup           "placement and setup buffers"
    rebuilt         "logic rebuilt by repair"
    electrical      "slew, load and fanout buffers"
    hold            "hold buffers"
    port            "port buffers"
    scan            "scan chain buffers"
    tie             "tie cells"
    spare           "spare cells"
    diode_router    "antenna diodes, router"
    diode_partition "antenna diodes, partition pins"
    tap             "tap cells"
    decap           "decap cells"
    fill            "fill cells"
    other           "other"
}

# Area that the synthesized logic gained from its scan twins and from
# changes of size
set scan_gain 0.0
set size_gain 0.0
proc track_sizes {inst} {
    set before [$::db findMaster [dict get $::synthesized [plain [$inst getName]]]]
    set now [$inst getMaster]
    set twin [$::db findMaster [regsub {^sg13g2_df} [$before getName] sg13g2_sdf]]
    if {[string match sg13g2_sdf* [$now getName]] && $twin ne "NULL" && $twin ne $before} {
        set ::scan_gain [expr {$::scan_gain + [area $twin] - [area $before]}]
        set before $twin
    }
    set ::size_gain [expr {$::size_gain + [area $now] - [area $before]}]
}

# Count and area of every class
set count [dict create]
set class_area [dict create]
set masters [dict create]
foreach {class title} $classes {
    dict set count $class 0
    dict set class_area $class 0.0
    dict set masters $class [dict create]
}
set macros 0
set unplaced {}
set others {}
set present [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set present [plain [$inst getName]] 1
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    set class [classify $inst]
    dict incr count $class
    dict set class_area $class [expr {[dict get $class_area $class] + [area $master]}]
    dict update masters $class used {
        dict incr used [$master getName]
    }
    if {$class in {logic logic_resized}} {
        track_sizes $inst
    }
    if {$class eq "other"} {
        lappend others "[$inst getName] ([$master getName])"
    }
}

# Synthesis for comparison, and its cells that layout took out
set synthesized_cells 0
set synthesized_area 0.0
set removed 0
dict for {name master} $synthesized {
    set master [$db findMaster $master]
    if {[$master isBlock]} {
        continue
    }
    incr synthesized_cells
    set synthesized_area [expr {$synthesized_area + [area $master]}]
    if {![dict exists $present $name]} {
        incr removed
    }
}

# Table
proc sum {classes} {
    set cells 0
    set total 0.0
    foreach class $classes {
        incr cells [dict get $::count $class]
        set total [expr {$total + [dict get $::class_area $class]}]
    }
    return [list $cells $total]
}

proc row {title cells total} {
    return [format "%-32s %8d %12.1f" $title $cells $total]
}

set all [dict keys $count]
set without_fill [lsearch -all -inline -not -regexp $all {^(fill|decap)$}]
set without_diodes [lsearch -all -inline -not -regexp $without_fill {^diode_}]
set lines {}
lappend lines "$level: placed cells by class ([file tail $::env(DATABASE)] against [file tail $::env(NETLIST)])"
lappend lines ""
lappend lines [format "%-32s %8s %12s" class cells "area um2"]
foreach {class title} $classes {
    lappend lines [row $title [dict get $count $class] [dict get $class_area $class]]
}
lappend lines ""
lappend lines [row "all standard cells" {*}[sum $all]]
lappend lines [row "without fill and decap" {*}[sum $without_fill]]
lappend lines [row "without fill, decap and diodes" {*}[sum $without_diodes]]
lappend lines [row "synthesis" $synthesized_cells $synthesized_area]
lassign [sum $without_fill] placed_cells placed_cell_area
lappend lines [format "growth over synthesis: %+d cells (%+.1f %%), %+.0f um2 (%+.1f %%)" \
    [expr {$placed_cells - $synthesized_cells}] [expr {100.0 * ($placed_cells - $synthesized_cells) / $synthesized_cells}] \
    [expr {$placed_cell_area - $synthesized_area}] [expr {100.0 * ($placed_cell_area - $synthesized_area) / $synthesized_area}]]
lappend lines [format "synthesized logic gained %.0f um2 from scan twins and %+.0f um2 from new sizes" $scan_gain $size_gain]
lappend lines "synthesized cells taken out by layout: $removed"
lappend lines "macros and partitions, not counted above: $macros"

# Masters of each class, the most used first
lappend lines ""
foreach {class title} $classes {
    set used [dict get $masters $class]
    if {![dict size $used] || $class in {logic logic_resized}} {
        continue
    }
    set names [lsort -stride 2 -index 1 -integer -decreasing $used]
    set listed {}
    foreach {master cells} [lrange $names 0 9] {
        lappend listed "$cells [string map {sg13g2_ {}} $master]"
    }
    if {[dict size $used] > 5} {
        lappend listed "..."
    }
    lappend lines "$title: [join $listed {, }]"
}
if {[llength $others]} {
    lappend lines ""
    lappend lines "other:"
    foreach entry $others {
        lappend lines "  $entry"
    }
}

set table [open $::env(TABLE) w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

# The sums above must give the database's own count of standard cells.
set listed_cells [lindex [sum $all] 0]
set instances [llength [$block getInsts]]
if {$listed_cells + $macros != $instances} {
    fail "classes hold $listed_cells cells and $macros macros, the database $instances instances"
}
if {[llength $unplaced]} {
    fail "[llength $unplaced] cells are not placed, such as [lindex $unplaced 0]"
}
if {[llength $others]} {
    fail "[llength $others] cells fit no class"
}
puts "CELLS PASS $level"
