# Netlist of a placed or routed database, and parasitics estimated from
# its placement where SPEF names a file

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

if {[info exists ::env(SPEF)]} {
    foreach library $::env(LIBERTY) {
        read_liberty $library
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
