# Trial partition of the 135 MHz grade, functional mode
set core_period 7.407
set scan_state 0
source [file join [file dirname [info script]] qte_trial.sdc]
