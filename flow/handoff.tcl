# Abstract and pin order of the routed top, for chip integration

source [file join [file dirname [info script]] setup.tcl]
set handoff_dir $::env(HANDOFF_DIR)

read_db $out_dir/final.odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# Pins by edge, from their shapes in the routed database
set block [ord::get_db_block]
set die [$block getDieArea]
set sides {left west right east top north bottom south}
set pins {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "port $name has more than one pin shape, and the pin order takes one a port"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } else {
        error "port $name lies on no edge of the die"
    }

    # The pin must stand on the side that the settings give it.
    set wanted ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set wanted [dict get $sides $side]
            break
        }
    }
    if {$wanted ne $edge} {
        error "port $name is on the $edge edge, but the settings put it on the '$wanted' edge"
    }
    dict lappend pins $edge [list $name $edge $layer [format %.3f [micron $centre]]]
}

# Pin order files
# West and east pins are counted in y from the south edge, north and south
# pins in x from the west edge, so each list runs from the south-west corner.
foreach {edge axis} {west y east y north x south x} {
    set path $handoff_dir/${design}_pins_$edge.txt
    set file [open $path w]
    puts $file "# Pin order of the $edge edge of $design, written by [info script] from $out_dir/final.odb"
    puts $file "# pin edge layer centre_um ($axis of the pin centre, from the die origin at the south-west corner)"
    foreach pin [lsort -real -index 3 [dict get $pins $edge]] {
        puts $file [join $pin " "]
    }
    close $file
    puts "$edge edge: [llength [dict get $pins $edge]] pins written to $path"
}
