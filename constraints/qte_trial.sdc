# Trial partition constraints, sourced by the mode files after they set
# core_period and scan_state

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan controls
# Shift enable is held at the mode's value (0 functional, 1 shift).
set_case_analysis $scan_state [get_ports scan_en]
# Test mode is held with it, since only shift uses the reset bypass.
set_case_analysis $scan_state [get_ports scan_mode]

# Drivers and loads
# The synthesis script of another kit names its own buffer, and timing views
# are written with no driver at all.
if {![info exists port_driver]} {
    set port_driver sg13g2_buf_4
}
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports scan_out*]

# Partition ports, half the period on each side
set port_budget [expr {0.5 * $core_period}]
set core_arrival [at_mean_arrival clk_core]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en scan_mode}} {
        lappend inputs $port
    }
}
set_input_delay {*}$core_arrival -max $port_budget $inputs
set_input_delay {*}$core_arrival -min 0.0 $inputs
set_output_delay {*}$core_arrival -max $port_budget [all_outputs]
set_output_delay {*}$core_arrival -min 0.0 [all_outputs]
