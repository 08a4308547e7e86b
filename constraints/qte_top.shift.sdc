# Quantizer trial engine, scan shift at 20 MHz on both clocks
set core_period 50.0
set link_period 50.0
set scan_state 1
source [file join [file dirname [info script]] qte_top.sdc]
