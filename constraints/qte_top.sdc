# Quantizer trial engine constraints, sourced by the mode files after they
# set core_period, link_period and scan_state

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mux -period $link_period [get_ports clk_mux]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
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
set_load 0.010 [get_ports out_*]
set_load 0.020 [get_ports -filter "direction == output" mux_*]
set_load 0.020 [get_ports scan_out*]

# West coefficients, from the transform block
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 3.5 [get_ports in_*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports in_*]

# East levels and header, to the VLC packer
set_output_delay {*}$core_arrival -max 3.9 [get_ports out_*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports out_*]

# North link, on the multiplexer's clock
set link_arrival [at_mean_arrival clk_mux]
set_input_delay {*}$link_arrival -max 20.0 [get_ports -filter "direction == input" mux_*]
set_input_delay {*}$link_arrival -min 0.0 [get_ports -filter "direction == input" mux_*]
set_output_delay {*}$link_arrival -max 20.0 [get_ports -filter "direction == output" mux_*]
set_output_delay {*}$link_arrival -min 0.0 [get_ports -filter "direction == output" mux_*]

# Scan chains, half the period of the chain's clock (chains 0 to 19 on
# clk_core, chain 20 on clk_mux)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
# In functional mode nothing samples the chains' outputs, so their setup
# is timed in shift only. Four of them come straight from the partitions'
# last flops, whose paths would otherwise take a budget that no capture uses.
if {!$scan_state} {
    set_false_path -setup -to [concat $core_scan_out [get_ports {scan_out[20]}]]
}
set_input_delay {*}$link_arrival -max [expr {0.5 * $link_period}] [get_ports {scan_in[20]}]
set_input_delay {*}$link_arrival -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$link_arrival -max [expr {0.5 * $link_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$link_arrival -min 0.0 [get_ports {scan_out[20]}]

# Reset pins
# Both pins are asynchronous and enter through two-flop synchronizers, so
# a bound of one core period stands in for the clock relation.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_mux_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_mux_n}]

# Crossings between clk_core and clk_mux
# Both handshakes hold their data still while the request is up, and the
# request passes two synchronizer flops, so one core period bounds the skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mux]
# Same bound for the allocation and acknowledge direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_mux] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mux]
# Same for the other direction.
set_false_path -hold -from [get_clocks clk_mux] -to [get_clocks clk_core]
