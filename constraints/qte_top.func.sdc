# Quantizer trial engine, functional mode
set core_period 8.695
set link_period 37.037
set scan_state 0
source [file join [file dirname [info script]] qte_top.sdc]
