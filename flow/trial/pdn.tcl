# Trial partition power grid
# Metal1 rails reach the TopMetal1 straps, which are the partition's supply
# pins. Metal5 runs across the SRAMs' Metal4 supply pins and, between the
# rails, across the logic.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cells
# Metal5 straps over the logic lie at mid-row, between two rails. A strap
# over a rail would cut the other net's via stack from that rail to
# TopMetal1 (PDN-0179), so each strap stays 1 um wide and clear of the rails.
set strap_width 1.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch [expr {8 * $row_height}] \
    -offset [expr {$row_height / 2}] -spacing [expr {$row_height - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
define_pdn_grid -name sram -macro -cells $macros -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
