# Timing of a level from the hand-off folder and the installed libraries alone, at one corner
# and mode
#
# One check takes two sessions of this script on the same netlist, Liberty
# and SPEF. The first reads the project's own constraints with the sign-off
# budget script (CONSTRAINTS) and writes the flow's figures. The second reads the
# hand-off constraints and fails where its worst setup or hold slack, overall
# or at any port, is more than 5 ps from the first session's.

set handoff_dir $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The cells' Liberty is the one that layout and sign-off read, the flow
# platform's copy; the kit's own is a later revision with other pin loads.
set cell_lib_dir $::env(CELL_LIB_DIR)
set tolerance 0.005
set findings {}

proc finding {text} {
    lappend ::findings $text
    puts "HANDOFF finding: $text"
}

proc finish {} {
    if {[llength $::findings]} {
        puts "HANDOFF FAIL $::level $::mode $::corner: [llength $::findings] findings"
        exit 1
    }
    puts "HANDOFF PASS $::level $::mode $::corner"
}

# Runs a step with its messages caught, and counts each warning as a finding
proc strict {args} {
    set status [catch {with_output_to_variable text $args} result]
    puts -nonewline $text
    foreach line [split $text \n] {
        if {[string match -nocase "*warning*" $line]} {
            finding $line
        }
    }
    if {$status} {
        finding "[lindex $args 0] stopped: $result"
        finish
    }
}

# Views of the corner
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set netlist $handoff_dir/$level.v
set spef $handoff_dir/${level}_$corner.spef
if {[info exists ::env(CONSTRAINTS)]} {
    set sdc $::env(CONSTRAINTS)
} else {
    set sdc $handoff_dir/${level}_${mode}_$corner.sdc
}
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set libraries [list $cell_lib_dir/sg13g2_stdcell_$corner.lib]
foreach file [list $netlist $spef $sdc {*}$libraries] {
    if {![file readable $file]} {
        finding "no file $file"
        finish
    }
}

# Memories and hardened blocks that the netlist places
set file [open $netlist]
set text [read $file]
close $file
foreach macro [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} $text]] {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach view [glob -nocomplain -directory $handoff_dir *_$corner.lib] {
    set block [string range [file tail $view] 0 end-[string length _$corner.lib]]
    if {$block ne $level && [regexp "\\m$block\\s+\\S+\\s*\\(" $text]} {
        lappend libraries $view
    }
}
unset text

foreach library $libraries {
    if {![file readable $library]} {
        finding "no file $library"
        finish
    }
    read_liberty $library
}
strict read_verilog $netlist
strict link_design $level

# The parasitics are read again after the constraints, because a load set
# after the first reading is timed wrongly until then.
strict read_spef $spef
if {[info exists ::env(CONSTRAINTS)]} {
    set ::clock_tree_built 1
}
strict read_sdc $sdc
strict read_spef $spef

# Every driver annotated, apart from outputs that drive nothing
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    return [expr {[llength $loads] > 0}]
}

with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
puts -nonewline $annotation
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    finding "no report of the parasitic annotation"
}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found} $line]} {
        set section $line
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
        if {[string match "*partially*" $section] || [loaded $name]} {
            finding "$name has no parasitics"
        }
    }
}

# Every endpoint constrained, no loop, no clock missing
# An input without an input delay passes only where set_max_delay bounds
# its paths, as the project constrains its asynchronous resets, and so does
# an endpoint reached from such an input alone.
proc bounded_from {name} {
    return [llength [find_timing_paths -from [get_ports $name] -path_delay max]]
}

proc bounded_to {name inputs} {
    set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    foreach path $paths {
        if {[get_full_name [get_property $path startpoint]] ni $inputs} {
            return 0
        }
    }
    return [llength $paths]
}

with_output_to_variable text [list check_setup -verbose]
puts -nonewline $text
set items {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^\S} $line]} {
        set section $line
        if {![regexp {missing set_input_delay|unconstrained endpoint} $line]} {
            finding $line
        }
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
        lappend items [list $section $name]
    }
}
set asynchronous {}
foreach item $items {
    lassign $item section name
    if {[string match "*missing set_input_delay*" $section] && [bounded_from $name]} {
        lappend asynchronous $name
        puts "HANDOFF note: $name has no input delay, and set_max_delay bounds its paths"
    }
}
foreach item $items {
    lassign $item section name
    if {$name in $asynchronous} {
        continue
    }
    if {[string match "*unconstrained endpoint*" $section] && [bounded_to $name $asynchronous]} {
        puts "HANDOFF note: $name is reached only from inputs bounded that way"
        continue
    }
    finding "$section $name"
}

# Results
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
set figures [dict create setup [worst_slack -max] hold [worst_slack -min]]

# Worst slack from every input and to every output, where a path is timed
proc port_slack {side direction port} {
    set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1]
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {side label} {max setup min hold} {
        set slack [port_slack $side $direction $port]
        if {$slack ne ""} {
            dict set figures "$label $name" $slack
        }
    }
}

puts [format "HANDOFF %s %s %s setup %.3f hold %.3f ns, %d port figures" $level $mode $corner \
    [dict get $figures setup] [dict get $figures hold] [expr {[dict size $figures] - 2}]]

set file [open $::env(FIGURES) w]
dict for {name value} $figures {
    puts $file "$name $value"
}
close $file

# Hand-off against the project's constraints
if {[info exists ::env(REFERENCE)]} {
    if {![file readable $::env(REFERENCE)]} {
        finding "no reference figures $::env(REFERENCE)"
        finish
    }
    set file [open $::env(REFERENCE)]
    set reference {}
    foreach line [split [string trim [read $file]] \n] {
        if {[regexp {^(.+) (\S+)$} $line -> name value]} {
            dict set reference $name $value
        }
    }
    close $file
    set worst 0.0
    set worst_name ""
    foreach name [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
        if {![dict exists $figures $name] || ![dict exists $reference $name]} {
            finding "$name is timed in one session only"
            continue
        }
        set difference [expr {abs([dict get $figures $name] - [dict get $reference $name])}]
        if {$difference > $worst} {
            set worst $difference
            set worst_name $name
        }
        if {$difference > $tolerance} {
            finding [format "%s slack %.4f against %.4f ns of the project's constraints" $name \
                [dict get $figures $name] [dict get $reference $name]]
        }
    }
    puts [format "HANDOFF %s %s %s against the project's constraints: setup %.3f and %.3f, hold %.3f and %.3f ns, largest difference %.1f ps (%s)" \
        $level $mode $corner [dict get $figures setup] [dict get $reference setup] \
        [dict get $figures hold] [dict get $reference hold] [expr {$worst * 1000}] $worst_name]
}

finish
