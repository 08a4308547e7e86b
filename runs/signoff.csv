name,figure,value
qte_top,bench_cycles_per_mb,192
qte_top,bench_latency_cycles,224
qte_top,cell_area_um2,363025
qte_top,core_area_um2,5.60971e+06
qte_top,die_area_um2,5.69125e+06
qte_top,die_aspect,1.59964
qte_top,excepted_endpoints,1981
qte_top,exceptions,9
qte_top,hold_slack_ns,0.056747
qte_top,max_delays_ns,58.695
qte_top,period_ns,8.695
qte_top,power_mw,89.93
qte_top,setup_slack_ns,1.46925
qte_top,synth_cells,13408
qte_top,timed_endpoints,17344
qte_top,wire_length_um,1.64686e+06
qte_top_135,bench_bounds_checked,91464
qte_top_135,bench_choices_checked,240
qte_top_135,bench_cycles_per_mb,192
qte_top_135,bench_latency_cycles,224
qte_top_135,cell_area_um2,372741
qte_top_135,core_area_um2,5.60971e+06
qte_top_135,die_area_um2,5.69125e+06
qte_top_135,die_aspect,1.59964
qte_top_135,excepted_endpoints,1981
qte_top_135,exceptions,9
qte_top_135,hold_slack_ns,0.060759
qte_top_135,max_delays_ns,57.407
qte_top_135,period_ns,7.407
qte_top_135,power_mw,105.399
qte_top_135,setup_slack_ns,0.481042
qte_top_135,synth_cells,14137
qte_top_135,timed_endpoints,17370
qte_top_135,wire_length_um,1.73628e+06
qte_top_135_eco,bench_bounds_checked,91464
qte_top_135_eco,bench_choices_checked,240
qte_top_135_eco,bench_cycles_per_mb,192
qte_top_135_eco,bench_latency_cycles,224
qte_top_135_eco,bench_misaddressed_windows,0
qte_top_135_eco,cell_area_um2,372739
qte_top_135_eco,core_area_um2,5.60971e+06
qte_top_135_eco,die_area_um2,5.69125e+06
qte_top_135_eco,die_aspect,1.59964
qte_top_135_eco,excepted_endpoints,1973
qte_top_135_eco,exceptions,9
qte_top_135_eco,hold_slack_ns,0.077843
qte_top_135_eco,max_delays_ns,57.407
qte_top_135_eco,period_ns,7.407
qte_top_135_eco,power_mw,105.452
qte_top_135_eco,setup_slack_ns,0.182403
qte_top_135_eco,synth_cells,14086
qte_top_135_eco,timed_endpoints,17365
qte_top_135_eco,wire_length_um,1.77314e+06
qte_top_compact,bench_bounds_checked,91464
qte_top_compact,bench_choices_checked,240
qte_top_compact,bench_cycles_per_mb,192
qte_top_compact,bench_latency_cycles,224
qte_top_compact,bench_misaddressed_windows,0
qte_top_compact,cell_area_um2,403247
qte_top_compact,core_area_um2,5.0825e+06
qte_top_compact,die_area_um2,5.18193e+06
qte_top_compact,die_aspect,1.60064
qte_top_compact,excepted_endpoints,1987
qte_top_compact,exceptions,9
qte_top_compact,hold_slack_ns,0.038978
qte_top_compact,max_delays_ns,57.407
qte_top_compact,period_ns,7.407
qte_top_compact,power_mw,90.5871
qte_top_compact,setup_slack_ns,0.718599
qte_top_compact,synth_cells,13938
qte_top_compact,timed_endpoints,17420
qte_top_compact,wire_length_um,1.94147e+06
qte_top_eco,bench_bounds_checked,91464
qte_top_eco,bench_choices_checked,240
qte_top_eco,bench_cycles_per_mb,192
qte_top_eco,bench_latency_cycles,224
qte_top_eco,cell_area_um2,370339
qte_top_eco,core_area_um2,5.60971e+06
qte_top_eco,die_area_um2,5.69125e+06
qte_top_eco,die_aspect,1.59964
qte_top_eco,excepted_endpoints,1981
qte_top_eco,exceptions,9
qte_top_eco,hold_slack_ns,0.093417
qte_top_eco,max_delays_ns,58.695
qte_top_eco,period_ns,8.695
qte_top_eco,power_mw,89.9487
qte_top_eco,setup_slack_ns,0.891148
qte_top_eco,synth_cells,14030
qte_top_eco,timed_endpoints,17344
qte_top_eco,wire_length_um,1.73057e+06
qte_top_lp,bench_bounds_checked,91464
qte_top_lp,bench_choices_checked,240
qte_top_lp,bench_cycles_per_mb,192
qte_top_lp,bench_latency_cycles,224
qte_top_lp,bench_misaddressed_windows,0
qte_top_lp,cell_area_um2,398948
qte_top_lp,core_area_um2,5.60971e+06
qte_top_lp,die_area_um2,5.69125e+06
qte_top_lp,die_aspect,1.59964
qte_top_lp,excepted_endpoints,1987
qte_top_lp,exceptions,9
qte_top_lp,hold_slack_ns,0.096716
qte_top_lp,max_delays_ns,57.407
qte_top_lp,period_ns,7.407
qte_top_lp,power_mw,89.5093
qte_top_lp,setup_slack_ns,0.778462
qte_top_lp,synth_cells,13938
qte_top_lp,timed_endpoints,17420
qte_top_lp,wire_length_um,1.73922e+06
qte_top_sp,bench_bounds_checked,91464
qte_top_sp,bench_choices_checked,240
qte_top_sp,bench_cycles_per_mb,192
qte_top_sp,bench_latency_cycles,224
qte_top_sp,bench_misaddressed_windows,0
qte_top_sp,cell_area_um2,398185
qte_top_sp,core_area_um2,4.12603e+06
qte_top_sp,die_area_um2,4.21569e+06
qte_top_sp,die_aspect,1.60314
qte_top_sp,excepted_endpoints,1987
qte_top_sp,exceptions,9
qte_top_sp,hold_slack_ns,0.049015
qte_top_sp,max_delays_ns,57.407
qte_top_sp,period_ns,7.407
qte_top_sp,power_mw,75.3409
qte_top_sp,setup_slack_ns,1.08645
qte_top_sp,synth_cells,13938
qte_top_sp,timed_endpoints,17420
qte_top_sp,wire_length_um,1.8008e+06
qte_trial,bench_cycles_per_mb,192
qte_trial,bench_latency_cycles,224
qte_trial,cell_area_um2,191838
qte_trial,core_area_um2,943644
qte_trial,die_area_um2,966531
qte_trial,excepted_endpoints,0
qte_trial,exceptions,2
qte_trial,hold_slack_ns,0.079645
qte_trial,period_ns,8.695
qte_trial,power_mw,15.9498
qte_trial,setup_slack_ns,1.61327
qte_trial,synth_cells,9107
qte_trial,timed_endpoints,6652
qte_trial,wire_length_um,644955
qte_trial_135,bench_bounds_checked,91464
qte_trial_135,bench_choices_checked,240
qte_trial_135,bench_cycles_per_mb,192
qte_trial_135,bench_latency_cycles,224
qte_trial_135,cell_area_um2,193098
qte_trial_135,core_area_um2,943644
qte_trial_135,die_area_um2,966531
qte_trial_135,excepted_endpoints,0
qte_trial_135,exceptions,2
qte_trial_135,hold_slack_ns,0.067113
qte_trial_135,period_ns,7.407
qte_trial_135,power_mw,18.6725
qte_trial_135,setup_slack_ns,0.689947
qte_trial_135,synth_cells,9164
qte_trial_135,timed_endpoints,6674
qte_trial_135,wire_length_um,642974
qte_trial_lp,bench_bounds_checked,91464
qte_trial_lp,bench_choices_checked,240
qte_trial_lp,bench_cycles_per_mb,192
qte_trial_lp,bench_latency_cycles,224
qte_trial_lp,bench_misaddressed_windows,0
qte_trial_lp,cell_area_um2,192671
qte_trial_lp,core_area_um2,943644
qte_trial_lp,die_area_um2,966531
qte_trial_lp,excepted_endpoints,0
qte_trial_lp,exceptions,2
qte_trial_lp,hold_slack_ns,0.057456
qte_trial_lp,period_ns,7.407
qte_trial_lp,power_mw,17.6552
qte_trial_lp,setup_slack_ns,0.695111
qte_trial_lp,synth_cells,9164
qte_trial_lp,timed_endpoints,6674
qte_trial_lp,wire_length_um,638058
qte_trial_sp,bench_bounds_checked,91464
qte_trial_sp,bench_choices_checked,240
qte_trial_sp,bench_cycles_per_mb,192
qte_trial_sp,bench_latency_cycles,224
qte_trial_sp,bench_misaddressed_windows,0
qte_trial_sp,cell_area_um2,236351
qte_trial_sp,core_area_um2,724330
qte_trial_sp,die_area_um2,744368
qte_trial_sp,excepted_endpoints,0
qte_trial_sp,exceptions,2
qte_trial_sp,hold_slack_ns,0.095749
qte_trial_sp,period_ns,7.407
qte_trial_sp,power_mw,13.9004
qte_trial_sp,setup_slack_ns,1.05523
qte_trial_sp,synth_cells,11165
qte_trial_sp,timed_endpoints,8714
qte_trial_sp,wire_length_um,762357
