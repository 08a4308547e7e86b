# Self-contained constraints of a routed level for chip integration
#
# The project's constraints count every port budget from the mean clock
# arrival at the level's registers, which the sign-off budget script measures in
# the session. Here we measure that arrival once, on the routed netlist and
# the corner's parasitics, and fold it into plain port delays, so integration
# needs nothing beyond the hand-off folder. The arrival differs by corner,
# so one file is written for each mode and corner (LEVEL_MODE_CORNER.sdc)
# rather than one file with a table behind a variable. Integration timers
# take one SDC for each mode and corner, beside that corner's Liberty and
# SPEF, and a file that needs a variable set first would quietly time the
# default corner when the variable is forgotten.
#
# This runs in OpenROAD's timer, as sign-off does, and not in the router.
# In the router the budget script picks its reference register by a method of its
# own, and on this design the port slacks then moved by up to 20 ps from
# those of the project's constraints in the timer.

set level $::env(LEVEL)
set corner $::env(CORNER)
set constraints $::env(CONSTRAINTS)

# Project constraints, inlined
# A file sourced from beside the constraints is taken in without its title
# comment. Any other source line is the budget script, which the written file must
# not need.
proc inline {path {title 1}} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {!$title} {
        while {[llength $lines] && [string match "#*" [lindex $lines 0]]} {
            set lines [lrange $lines 1 end]
        }
        while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} {
            set lines [lrange $lines 1 end]
        }
    }
    set result {}
    foreach line $lines {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            lappend result {*}[inline [file join [file dirname $path] $name] 0]
        } elseif {[regexp {^\s*source\s} $line]} {
            continue
        } else {
            lappend result $line
        }
    }
    return $result
}

set lines [inline $constraints]

# Arrival variables, each set from the budget script for one clock
set arrival_clocks {}
foreach line $lines {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        dict set arrival_clocks $name $clock
    }
}
if {![dict size $arrival_clocks]} {
    error "$constraints sets no port budget from the mean clock arrival"
}

# Routed level at this corner
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $level

# The parasitics are read again after the constraints, because a load set
# after the first reading is timed wrongly until then.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $constraints
read_spef $::env(SPEF)

# Clock arrival at the budget script's reference register, early and late
set arrivals {}
dict for {name clock} $arrival_clocks {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "the budget script gave no reference register for $clock, so the clock tree is missing"
    }
    set pin [lindex $words $at+1]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]:\n$text"
    }
    dict set arrivals $name [list $clock [get_full_name $pin] $early $late]
    puts [format "%s: %s at %s, early %.6f late %.6f ns" $name $clock [get_full_name $pin] $early $late]
}

# Port delays
# An input delay grows by the arrival, since the neighbour launches on the
# same tree, and an output delay shrinks by it, since the neighbour captures
# on it. As with the budget script's reference register, a -max delay takes the
# late arrival and a -min delay the early one, on inputs and outputs alike.
set resolved {}
foreach line $lines {
    if {[regexp {^set (\w+) \[at_mean_arrival \w+\]$} $line]} {
        continue
    }
    if {![string match "*\{\*\}\$*" $line]} {
        lappend resolved $line
        continue
    }
    set pattern {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\[[^\]]*\]|\S+) (.+)$}
    if {![regexp $pattern $line -> indent command name side budget targets]
            || ![dict exists $arrivals $name]} {
        error "cannot resolve this line of the constraints: $line"
    }
    lassign [dict get $arrivals $name] clock pin early late
    set budget [uplevel #0 [list subst $budget]]
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$command eq "set_input_delay"} {
        set delay [expr {$budget + $arrival}]
    } else {
        set delay [expr {$budget - $arrival}]
    }
    lappend resolved [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $delay $targets]
}

# The block is routed, so its clocks are always propagated.
set text [join $resolved \n]
set tree_switch "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n    set_propagated_clock \[all_clocks\]\n}"
if {[string first $tree_switch $text] < 0} {
    error "$constraints has no clock tree switch of the expected form"
}
set text [string map [list $tree_switch "set_propagated_clock \[all_clocks\]"] $text]

# Variables that only fed the budgets
set kept {}
foreach line [split $text \n] {
    if {[regexp {^set (\w+) } $line -> name]
            && ![regexp [format {\$(::)?%s\M} $name] $text]
            && ![regexp [format {info exists (::)?%s\M} $name] $text]} {
        continue
    }
    lappend kept $line
}
set lines $kept

# Title with the corner, and the arrivals behind the port delays
set title "[lindex $lines 0], $corner"
set header [list $title \
    "# Written for chip integration from the project's constraints of this mode." \
    "# Each port budget counts from the clock edge at the port, with the block's" \
    "# clock arrival at this corner folded in (late for -max, early for -min, at" \
    "# the register nearest the mean arrival), so the file holds at this corner" \
    "# only." \
    "#" \
    [format "#   %-9s %-11s %-10s %s" clock "early (ns)" "late (ns)" register]]
dict for {name entry} $arrivals {
    lassign $entry clock pin early late
    lappend header [format "#   %-9s %-11.3f %-10.3f %s" $clock $early $late $pin]
}
set text [join [concat $header [lrange $lines 1 end]] \n]

# The file must stand alone.
foreach pattern {at_mean_arrival mean_clock_arrival {\{\*\}\$} /opt/ constraints/ build/
                 {(^|\n)\s*source\s} {info script} clock_tree_built} {
    if {[regexp $pattern $text]} {
        error "the written constraints still match '$pattern'"
    }
}

set file [open $::env(OUTPUT) w]
puts $file $text
close $file
puts "constraints of $level at $corner written to $::env(OUTPUT)"
