name,figure,value
qte_trial,bench_cycles_per_mb,192
qte_trial,bench_latency_cycles,224
qte_trial,cell_area_um2,190314
qte_trial,core_area_um2,943644
qte_trial,die_area_um2,966531
qte_trial,excepted_endpoints,0
qte_trial,exceptions,2
qte_trial,hold_slack_ns,0.073206
qte_trial,period_ns,8.695
qte_trial,power_mw,15.9366
qte_trial,setup_slack_ns,1.71143
qte_trial,synth_cells,9107
qte_trial,timed_endpoints,6652
qte_trial,wire_length_um,641701
