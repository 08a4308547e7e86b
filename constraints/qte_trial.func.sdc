# Trial partition, functional mode
set core_period 8.695
set scan_state 0
source [file join [file dirname [info script]] qte_trial.sdc]
