name,figure,value
ndola_dnr,bench_cycles_per_64_pixels,85
ndola_dnr,bench_window_end_ns,23188.8
ndola_dnr,bench_window_start_ns,8696.6
ndola_dnr,cell_area_um2,15151.3
ndola_dnr,core_area_um2,49336.6
ndola_dnr,die_area_um2,51314.1
ndola_dnr,excepted_endpoints,786
ndola_dnr,exceptions,16
ndola_dnr,hold_slack_ns,0.007288
ndola_dnr,max_delays_ns,0.8888
ndola_dnr,period_ns,0.8888
ndola_dnr,power_mw,90.6648
ndola_dnr,setup_slack_ns,0.011929
ndola_dnr,synth_cells,76900
ndola_dnr,timed_endpoints,93511
ndola_dnr,wire_length_um,615212
