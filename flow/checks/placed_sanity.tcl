# Stop on what the placed level must never carry forward
# Fails on an illegal macro or cell placement, a supply pin without a net,
# a supply net that check_power_grid rejects, a name in the SDC that
# matches nothing, or an endpoint that the SDC leaves untimed.

source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]

read_db $out_dir/place.odb

# A name that matches nothing is only a warning to read_sdc, so the
# messages of reading the SDC are caught and judged below.
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

set_layers
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Legal placement, macros included
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "check_placement clean" : $message}]

set macro_faults {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults [$inst getName]
    }
}
verdict macros [expr {![llength $macro_faults]}] \
    [expr {[llength $macro_faults] ? "not fixed inside the core: $macro_faults" : "fixed inside the core"}]

# Supply pins on supply nets
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 5} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
            }
        }
    }
}
verdict supply_pins [expr {$floating == 0}] "$floating supply pins off their nets"

foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict grid_$net $grid_ok [expr {$grid_ok ? "in one piece" : $message}]
}

# Constraints that match nothing
set sdc_warnings [regexp -all -inline -line {^\[WARNING.*$} $sdc_messages]
verdict sdc_names [expr {![llength $sdc_warnings]}] \
    [expr {[llength $sdc_warnings] ? "[llength $sdc_warnings] warnings reading the SDC, such as [lindex $sdc_warnings 0]" : "every name matched"}]

# Untimed endpoints, unclocked registers, missing port delays, loops
# check_setup gives 1 when it finds nothing.
set setup_clean [check_setup -verbose]
verdict constrained $setup_clean [expr {$setup_clean ? "check_setup clean" : "check_setup lists the items above"}]

if {$failures} {
    puts "placed sanity of $level: $failures failed"
    exit 1
}
puts "placed sanity of $level: all passed"
