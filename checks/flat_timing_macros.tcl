# Flat timing with SRAMs beyond the three of checks/flat_timing.tcl (FLAT_MACROS)

# The timer links a cell without a view as an empty box and times nothing
# through it, so every SRAM named here is read first and any leaf left
# without a view fails the corner.
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $::env(CORNER)]
foreach macro $::env(FLAT_MACROS) {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

source [file join [file dirname [info script]] flat_timing.tcl]

# Leaves without a timing view
set empty 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        if {$empty < 5} {
            puts "no timing view: [get_full_name $inst] ([get_property $inst ref_name])"
        }
        incr empty
    }
}
if {$empty} {
    puts "FLAT FAIL $::env(MODE) $::env(CORNER): $empty instances have no timing view"
}
