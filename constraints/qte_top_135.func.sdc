# Quantizer trial engine of the 135 MHz grade, functional mode
set core_period 7.407
set link_period 37.037
set scan_state 0
source [file join [file dirname [info script]] qte_top.sdc]
