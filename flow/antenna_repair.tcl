# Antenna repair on the routed database
# Each gate pin on a net that the antenna check reported gets a diode in
# the nearest free place beside it, and only those nets are routed again.
# Every other cell stays locked where it is.

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTED)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Violations, as pairs of net and pin
set report [open $::env(REPORT)]
set net ""
set pin ""
set violations {}
foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        set net [string map {\\ {}} $net]
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        set pin [string map {\\ {}} $pin]
    } elseif {[string match *VIOLATED* $line] && [list $net $pin] ni $violations} {
        lappend violations [list $net $pin]
    }
}
close $report
puts "antenna: [llength $violations] pins on violating nets"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
foreach violation $violations {
    lassign $violation net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "antenna: no net $net_name"
    }
    set sink ""
    foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin_name} {
            set sink $iterm
        }
    }
    if {$sink eq ""} {
        error "antenna: $pin_name is not on $net_name"
    }

    # Beside the pin, and outside the keep-out of a partition or SRAM, on
    # the side of the block nearest to the pin
    set box [$sink getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[[$sink getInst] getMaster] isBlock]} {
        set owner [[$sink getInst] getBBox]
        set halo [expr {[info exists partition_halo] ? $partition_halo : max($sram_halo_x, $sram_halo_y)}]
        set clearance [expr {round(($halo + 2.0) * $unit)}]
        set sides [list \
            [list [expr {$x - [$owner xMin]}] [expr {[$owner xMin] - $clearance - [$diode_master getWidth]}] $y] \
            [list [expr {[$owner xMax] - $x}] [expr {[$owner xMax] + $clearance}] $y] \
            [list [expr {$y - [$owner yMin]}] $x [expr {[$owner yMin] - $clearance - [$diode_master getHeight]}]] \
            [list [expr {[$owner yMax] - $y}] $x [expr {[$owner yMax] + $clearance}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    }
    set diode [odb::dbInst_create $block $diode_master "ANTENNA_ECO_$index"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts [format "antenna: diode %s on %s beside %s at %.2f %.2f um" [$diode getName] $net_name $pin_name \
        [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    incr index
}
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $out_dir/antenna_drc.rpt -droute_time_limit $route_time_limit

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "wiring faults: [wiring_faults]"
write_stage route
