name,figure,value
ndola_dnr,bench_cycles_per_64_pixels,85
ndola_dnr,bench_window_end_ns,23188.8
ndola_dnr,bench_window_start_ns,8696.6
ndola_dnr,cell_area_um2,15502.9
ndola_dnr,core_area_um2,49336.6
ndola_dnr,die_area_um2,51314.1
ndola_dnr,excepted_endpoints,5880
ndola_dnr,exceptions,17
ndola_dnr,hold_slack_ns,0.010273
ndola_dnr,max_delays_ns,0.8888
ndola_dnr,period_ns,0.8888
ndola_dnr,power_mw,91.1362
ndola_dnr,setup_slack_ns,0.103307
ndola_dnr,synth_cells,77947
ndola_dnr,timed_endpoints,93739
ndola_dnr,wire_length_um,619152
ndola_dnr_1250,bench_cycles_per_64_pixels,85
ndola_dnr_1250,bench_window_end_ns,20899.6
ndola_dnr_1250,bench_window_start_ns,7843.6
ndola_dnr_1250,cell_area_um2,15502.9
ndola_dnr_1250,core_area_um2,49336.6
ndola_dnr_1250,die_area_um2,51314.1
ndola_dnr_1250,excepted_endpoints,5880
ndola_dnr_1250,exceptions,17
ndola_dnr_1250,hold_slack_ns,0.010273
ndola_dnr_1250,max_delays_ns,0.8
ndola_dnr_1250,period_ns,0.8
ndola_dnr_1250,power_mw,101.05
ndola_dnr_1250,setup_slack_ns,0.014508
ndola_dnr_1250,synth_cells,77947
ndola_dnr_1250,timed_endpoints,93739
ndola_dnr_1250,wire_length_um,619152
ndola_dnr_1250_eco_trial,bench_cycles_per_64_pixels,85
ndola_dnr_1250_eco_trial,bench_window_end_ns,20899.6
ndola_dnr_1250_eco_trial,bench_window_start_ns,7843.6
ndola_dnr_1250_eco_trial,cell_area_um2,15502.9
ndola_dnr_1250_eco_trial,core_area_um2,49336.6
ndola_dnr_1250_eco_trial,die_area_um2,51314.1
ndola_dnr_1250_eco_trial,excepted_endpoints,5880
ndola_dnr_1250_eco_trial,exceptions,17
ndola_dnr_1250_eco_trial,hold_slack_ns,0.010273
ndola_dnr_1250_eco_trial,max_delays_ns,0.8
ndola_dnr_1250_eco_trial,period_ns,0.8
ndola_dnr_1250_eco_trial,power_mw,101.051
ndola_dnr_1250_eco_trial,setup_slack_ns,0.014629
ndola_dnr_1250_eco_trial,synth_cells,78249
ndola_dnr_1250_eco_trial,timed_endpoints,93748
ndola_dnr_1250_eco_trial,wire_length_um,620037
ndola_dnr_eco_trial,bench_cycles_per_64_pixels,85
ndola_dnr_eco_trial,bench_window_end_ns,23188.8
ndola_dnr_eco_trial,bench_window_start_ns,8696.6
ndola_dnr_eco_trial,cell_area_um2,15502.9
ndola_dnr_eco_trial,core_area_um2,49336.6
ndola_dnr_eco_trial,die_area_um2,51314.1
ndola_dnr_eco_trial,excepted_endpoints,5880
ndola_dnr_eco_trial,exceptions,17
ndola_dnr_eco_trial,hold_slack_ns,0.010273
ndola_dnr_eco_trial,max_delays_ns,0.8888
ndola_dnr_eco_trial,period_ns,0.8888
ndola_dnr_eco_trial,power_mw,91.1372
ndola_dnr_eco_trial,setup_slack_ns,0.103428
ndola_dnr_eco_trial,synth_cells,78249
ndola_dnr_eco_trial,timed_endpoints,93748
ndola_dnr_eco_trial,wire_length_um,620037
