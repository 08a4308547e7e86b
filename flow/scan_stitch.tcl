# Scan stitching by location, after a first global placement
# Each clock domain's flops are walked in columns, west to east, up one
# column and down the next, and the walk is cut into that domain's chains.
# A synchronizer's first stage is always followed by its second stage, so
# it never ends a chain and its output reaches no other flop.

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set root [clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_roots($name) $root
    return $root
}

# Flops by domain
array unset clock_roots
set domains [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $root]} {
        error "scan: [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend domains $root $inst
    dict set clock_of [$inst getName] $root
}

# Synchronizer pairs
# A first stage takes its data from another domain or from a tie cell, and
# its output goes only to the data pin of one flop of its own domain.
# Placement may have put buffers on either net.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc source_of {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    return $driver
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer [$iterm getInst]]} {
            lappend loads {*}[loads_of [[[$iterm getInst] findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set follower [dict create]
set followed [dict create]
foreach {root flops} $domains {
    foreach inst $flops {
        set data [[$inst findITerm D] getNet]
        set q [[$inst findITerm Q] getNet]
        if {$data eq "NULL" || $q eq "NULL"} {
            continue
        }
        set source [source_of $data]
        if {$source eq ""} {
            continue
        }
        set source_inst [$source getInst]
        set from_other [expr {[is_flop $source_inst] && [dict get $clock_of [$source_inst getName]] ne $root}]
        set from_tie [string match sg13g2_tie* [[$source_inst getMaster] getName]]
        if {!$from_other && !$from_tie} {
            continue
        }
        set loads [loads_of $q]
        if {[llength $loads] != 1} {
            continue
        }
        set next [[lindex $loads 0] getInst]
        if {[is_flop $next] && [[[lindex $loads 0] getMTerm] getName] eq "D" \
                && [dict get $clock_of [$next getName]] eq $root} {
            dict set follower [$inst getName] $next
            dict set followed [$next getName] 1
        }
    }
}
puts "scan: [dict size $follower] synchronizer first stages kept ahead of their second stage"

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
        $q connect $net
    }
    return $net
}

# The RTL ties each scan output low, through a port buffer or directly. The
# buffer is kept and fed from the chain, a tie is replaced by a buffer.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set port [port_net $name]
    set driver [driver_of $port]
    set tie_net ""
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input connect $net
    } else {
        if {$driver ne ""} {
            set tie [$driver getInst]
            $driver disconnect
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "$name.scan_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port
    }

    # A tie cell that drives nothing any more goes.
    if {$tie_net ne "" && $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [driver_of $tie_net]
        if {$tie ne "" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
        }
    }
}

# Chains
set column_width 40.0
set column [dbu $column_width]
foreach {root bits} $scan_chains {
    set units {}
    foreach inst [dict get $domains $root] {
        if {[dict exists $followed [$inst getName]]} {
            continue
        }
        lassign [location $inst] x y
        set col [expr {$x / $column}]
        set key [expr {$col % 2 ? -$y : $y}]
        set unit [list $inst]
        if {[dict exists $follower [$inst getName]]} {
            lappend unit [dict get $follower [$inst getName]]
        }
        lappend units [list $col $key $unit]
    }
    set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]
    set count [llength $bits]
    set per_chain [expr {int(ceil([llength $units] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set bit [lindex $bits $chain]
        set members {}
        foreach unit [lrange $units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
            lappend members {*}[lindex $unit 2]
        }
        if {![llength $members]} {
            error "scan: chain $bit on $root has no flops"
        }
        set previous [port_net "scan_in\[$bit\]"]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }
        drive_port "scan_out\[$bit\]" $previous
        puts "scan: chain $bit on $root, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    }
}
