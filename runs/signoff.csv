name,figure,value
qte_top,bench_cycles_per_mb,192
qte_top,bench_latency_cycles,224
qte_top,cell_area_um2,366028
qte_top,core_area_um2,5.60971e+06
qte_top,die_area_um2,5.69125e+06
qte_top,die_aspect,1.59964
qte_top,excepted_endpoints,1979
qte_top,exceptions,9
qte_top,hold_slack_ns,0.086134
qte_top,max_delays_ns,58.695
qte_top,period_ns,8.695
qte_top,power_mw,89.726
qte_top,setup_slack_ns,1.4916
qte_top,synth_cells,13444
qte_top,timed_endpoints,17342
qte_top,wire_length_um,1.62354e+06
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
