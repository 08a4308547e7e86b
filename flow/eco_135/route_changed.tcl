# Scratch routing of release 2.1's changed nets, every other net held
# The router, let loose on a routed database, moves neighbours and clock
# trunks whatever their wire type or dont_touch. So every net that the
# change does not touch becomes special wiring here, and eco_def.py splice
# takes back the changed nets' wiring alone. A tapped net keeps its own
# wires: its new pins go on a stub net that ends on a pin placed on the
# net's wire at the tap, and splice adds the stub's wiring to the net.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir outline.tcl]
source [file join $flow_dir top settings.tcl]

source [file join $flow_dir read_views.tcl]
set_thread_count $::env(THREADS)
proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc micron {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
read_def $::env(CONNECTED)
set block [ord::get_db_block]

# The list: "NAME rerouted", or "NAME tapped LAYER X Y INST/PIN..." with the
# tap on the net's own wire and the pins that join it there
set routed {}
set kinds [dict create]
set taps [dict create]
set list_file [open $::env(ROUTE_NETS)]
foreach line [split [read $list_file] \n] {
    if {[llength $line] < 2} {
        continue
    }
    set name [lindex $line 0]
    dict set kinds $name [lindex $line 1]
    if {[lindex $line 1] eq "tapped"} {
        dict set taps $name [lrange $line 2 end]
    } else {
        lappend routed $name
    }
}
close $list_file

# Room kept free on the tapped wire on each side of the tap, and the tap's
# half length, in database units: the stub's via lands inside the tap, a
# spacing and more away from the held wire on either side.
set tap_gap 2000
set tap_half 1500

# Every net but the rerouted ones is held: its wire becomes special wire,
# shape for shape. A tapped net is held too, with a gap in its wire at the
# tap, where a stub net of the scratch session ends on a pin of its own.
set held 0
set shapes 0
set halo_boxes 0
set halo_obstructions {}
# New wires keep this far from clock wires on the ECO's layers, where their
# coupling would add to the clock nets' load and move the arrivals at the
# registers (design review ER-1).
set clock_halo [dbu $::env(CLOCK_HALO)]
set eco_layers {}
lassign [split $::env(LAYERS) -] low_layer high_layer
set in_range 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getName] eq $low_layer} {
        set in_range 1
    }
    if {$in_range && [$layer getType] eq "ROUTING"} {
        lappend eco_layers [$layer getName]
    }
    if {[$layer getName] eq $high_layer} {
        set in_range 0
    }
}
# Round the cells on the changed nets (the spare cells among them), and
# round the taps, the halo gives way, so that every pin stays open; a clock
# wire that comes near one keeps no halo at all.
set zone_margin [dbu 3.0]
set zones {}
foreach name [dict keys $kinds] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend zones [list [expr {[$box xMin] - $zone_margin}] [expr {[$box yMin] - $zone_margin}] \
            [expr {[$box xMax] + $zone_margin}] [expr {[$box yMax] + $zone_margin}]]
    }
}
dict for {name tap} $taps {
    lassign $tap tap_layer tx ty
    lappend zones [list [expr {$tx - $tap_gap - $zone_margin}] [expr {$ty - $zone_margin}] \
        [expr {$tx + $tap_gap + $zone_margin}] [expr {$ty + $zone_margin}]]
}
set zones_skipped 0

proc keep_off {layer x1 y1 x2 y2} {
    if {[$layer getName] ni $::eco_layers || $::clock_halo <= 0} {
        return
    }
    set h $::clock_halo
    foreach zone $::zones {
        lassign $zone zx1 zy1 zx2 zy2
        if {$x1 - $h < $zx2 && $zx1 < $x2 + $h && $y1 - $h < $zy2 && $zy1 < $y2 + $h} {
            incr ::zones_skipped
            return
        }
    }
    lappend ::halo_obstructions [odb::dbObstruction_create $::block $layer [expr {$x1 - $h}] [expr {$y1 - $h}] \
        [expr {$x2 + $h}] [expr {$y2 + $h}]]
    incr ::halo_boxes
}
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $kinds $name] && [dict get $kinds $name] eq "rerouted")} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    set tap {}
    set cut 0
    if {[dict exists $taps $name]} {
        set tap [dict get $taps $name]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$shape getVia]
            }
            set sbox [odb::dbSBox_create $swire $via $x $y NONE]
            if {$clock} {
                foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    keep_off $via_layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            }
            incr shapes
            continue
        }
        set box [$shape getBox]
        set layer [$shape getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {[llength $tap]} {
            lassign $tap tap_layer tx ty
            if {[$layer getName] eq $tap_layer && $y1 < $ty && $ty < $y2 && $x1 < $tx - $tap_gap
                    && $tx + $tap_gap < $x2 && $y2 - $y1 < $x2 - $x1} {
                odb::dbSBox_create $swire $layer $x1 $y1 [expr {$tx - $tap_gap}] $y2 NONE
                odb::dbSBox_create $swire $layer [expr {$tx + $tap_gap}] $y1 $x2 $y2 NONE
                incr cut
                incr shapes 2
                continue
            }
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        if {$clock} {
            keep_off $layer $x1 $y1 $x2 $y2
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
    if {[llength $tap] && $cut != 1} {
        error "tap of $name at $tap lies on $cut of its horizontal wires, not one"
    }
}
puts "eco: $held nets held with $shapes shapes, clock wires kept off by [micron $clock_halo] um on $eco_layers ($halo_boxes boxes, $zones_skipped left out beside the routed nets' cells and the taps)"

# Stub nets: the tapped net's new pins, and a pin in the gap of its wire
set stub_suffix __eco_tap
dict for {name tap} $taps {
    lassign $tap tap_layer tx ty
    set pins [lrange $tap 3 end]
    set net [$block findNet $name]
    set stub [odb::dbNet_create $block $name$stub_suffix]
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getNet] getName] ne $name} {
            error "pin $pin is not on $name"
        }
        $iterm disconnect
        $iterm connect $stub
    }
    set bterm [odb::dbBTerm_create $stub $name$stub_suffix]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    set layer [[$block getTech] findLayer $tap_layer]
    set half_width [expr {[$layer getWidth] / 2}]
    odb::dbBox_create $bpin $layer [expr {$tx - $tap_half}] [expr {$ty - $half_width}] \
        [expr {$tx + $tap_half}] [expr {$ty + $half_width}]
    $bpin setPlacementStatus FIRM
    lappend routed $name$stub_suffix
    puts "eco: $name tapped on $tap_layer at [expr {$tx / 1000.0}] [expr {$ty / 1000.0}] for $pins"
}

foreach name $routed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        error "net $name to route still has wiring"
    }
    puts "eco: routing $name, [llength [$net getITerms]] cell pins"
}

set_routing_layers -signal $::env(LAYERS) -clock $::env(LAYERS)
global_route -critical_nets_percentage 0 -verbose
detailed_route -no_timing -verbose 1

# The halo is the scratch session's own: without it, the routed nets are
# checked against every held wire, and the stage fails unless the count is 0.
foreach obstruction $halo_obstructions {
    odb::dbObstruction_destroy $obstruction
}
detailed_route -check_only -no_timing -output_drc $::env(DRC_REPORT) -verbose 1

# Only the routed nets' wiring is read from this DEF: the held nets go
# without wire.
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    odb::dbNet_destroySWires $net
    $net clearSpecial
}
write_def $::env(ROUTED)
