# Trial partition, scan shift at 20 MHz
set core_period 50.0
set scan_state 1
source [file join [file dirname [info script]] qte_trial.sdc]
