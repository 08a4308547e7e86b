# Global routing, repair on its wires and antenna repair

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layers

# Diodes at the partitions' edges
# The partitions' abstracts carry no antenna values, so the router can't
# see the gates behind their inputs. A diode stands beside each partition
# input and beside each gate that a partition output drives.
if {[llength $blocks]} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $blocks} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set places {}
            if {[$iterm isInputSignal]} {
                set pin [$iterm getBBox]
                set x [expr {[$pin xMin] <= [$box xMin] + 10 ? [$box xMin] - [dbu [expr {$partition_halo + 2}]] : [$box xMax] + [dbu $partition_halo]}]
                lappend places [list $x [$pin yMin]]
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [$load getInst] ne $inst} {
                        set cell [[$load getInst] getBBox]
                        lappend places [list [$cell xMin] [$cell yMin]]
                    }
                }
            }
            foreach place $places {
                set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
                [$diode findITerm A] connect $net
                $diode setLocation {*}$place
                $diode setPlacementStatus PLACED
                incr diodes
            }
        }
    }
    puts "antenna: $diodes diodes at the partitions' pins"
    global_connect
    detailed_placement
}

# Capacity kept back on each layer, from the level's settings
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $out_dir/groute_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas
check_placement -verbose
write_stage groute

# Results
estimate_parasitics -global_routing
report_results
