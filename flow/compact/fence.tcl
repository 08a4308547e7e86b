# Fence of the east configuration queue, sourced by the floorplan

set members {}
foreach inst [$block getInsts] {
    foreach pattern $queue_cells {
        if {[string match $pattern [$inst getName]]} {
            lappend members $inst
            break
        }
    }
}
if {![llength $members]} {
    error "fence: no cell matches $queue_cells"
}
proc is_register {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE}} {
            return 1
        }
    }
    return 0
}
set chosen [dict create]
foreach inst $members {
    dict set chosen [$inst getName] 1
}
set front {}
foreach inst $members {
    if {[string match *g_entry* [$inst getName]] && [is_register $inst]} {
        lappend front $inst
    }
}
set selected 0
for {set depth 0} {$depth < $queue_select_depth} {incr depth} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set cell [$load getInst]
                if {[dict exists $chosen [$cell getName]] || [[$cell getMaster] isBlock] || [is_register $cell]} {
                    continue
                }
                dict set chosen [$cell getName] 1
                lappend members $cell
                lappend next $cell
                incr selected
            }
        }
    }
    set front $next
}
set region [odb::dbRegion_create $block east_queue]
$region setRegionType INCLUSIVE
lassign $queue_fence llx lly urx ury
odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
set group [odb::dbGroup_create $region east_queue]
foreach inst $members {
    $group addInst $inst
}
puts [format "fence: %d cells of the east configuration queue, %d of them its entry select, in %.1f %.1f %.1f %.1f" \
    [llength $members] $selected $llx $lly $urx $ury]
