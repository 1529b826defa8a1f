name,figure,value
valbonne_rng,bench_cycles_per_sample,3
valbonne_rng,bench_search_cycles,12417
valbonne_rng,cell_area_um2,749402
valbonne_rng,core_area_um2,3.45913e+06
valbonne_rng,die_area_um2,3.54259e+06
valbonne_rng,excepted_endpoints,10
valbonne_rng,exceptions,8
valbonne_rng,hold_slack_ns,0.084861
valbonne_rng,max_delays_ns,4
valbonne_rng,period_ns,8.51
valbonne_rng,power_mw,29.6006
valbonne_rng,setup_slack_ns,0.915532
valbonne_rng,synth_cells,29995
valbonne_rng,timed_endpoints,30360
valbonne_rng,wire_length_um,2.74117e+06
valbonne_rng_eco,bench_cycles_per_sample,3
valbonne_rng_eco,bench_search_cycles,12417
valbonne_rng_eco,cell_area_um2,778454
valbonne_rng_eco,core_area_um2,3.45913e+06
valbonne_rng_eco,die_area_um2,3.54259e+06
valbonne_rng_eco,excepted_endpoints,10
valbonne_rng_eco,exceptions,8
valbonne_rng_eco,hold_slack_ns,0.084007
valbonne_rng_eco,max_delays_ns,4
valbonne_rng_eco,period_ns,8.51
valbonne_rng_eco,power_mw,30.3361
valbonne_rng_eco,setup_slack_ns,0.626787
valbonne_rng_eco,synth_cells,29995
valbonne_rng_eco,timed_endpoints,30360
valbonne_rng_eco,wire_length_um,2.78129e+06
valbonne_rng_fast,bench_cycles_per_sample,3
valbonne_rng_fast,bench_search_cycles,12417
valbonne_rng_fast,cell_area_um2,788553
valbonne_rng_fast,core_area_um2,3.45913e+06
valbonne_rng_fast,die_area_um2,3.54259e+06
valbonne_rng_fast,excepted_endpoints,12
valbonne_rng_fast,exceptions,8
valbonne_rng_fast,hold_slack_ns,0.069191
valbonne_rng_fast,max_delays_ns,4
valbonne_rng_fast,period_ns,7.69
valbonne_rng_fast,power_mw,33.8481
valbonne_rng_fast,setup_slack_ns,0.235683
valbonne_rng_fast,synth_cells,30657
valbonne_rng_fast,timed_endpoints,30361
valbonne_rng_fast,wire_length_um,2.77859e+06
valbonne_rng_feco,bench_cycles_per_sample,3
valbonne_rng_feco,bench_search_cycles,12417
valbonne_rng_feco,cell_area_um2,797810
valbonne_rng_feco,core_area_um2,3.45913e+06
valbonne_rng_feco,die_area_um2,3.54259e+06
valbonne_rng_feco,excepted_endpoints,10
valbonne_rng_feco,exceptions,8
valbonne_rng_feco,hold_slack_ns,0.04178
valbonne_rng_feco,max_delays_ns,4
valbonne_rng_feco,period_ns,8.51
valbonne_rng_feco,power_mw,31.6955
valbonne_rng_feco,setup_slack_ns,0.545739
valbonne_rng_feco,synth_cells,31223
valbonne_rng_feco,timed_endpoints,31256
valbonne_rng_feco,wire_length_um,2.93437e+06
valbonne_rng_metal,bench_cycles_per_sample,3
valbonne_rng_metal,bench_search_cycles,12417
valbonne_rng_metal,cell_area_um2,778454
valbonne_rng_metal,core_area_um2,3.45913e+06
valbonne_rng_metal,die_area_um2,3.54259e+06
valbonne_rng_metal,excepted_endpoints,10
valbonne_rng_metal,exceptions,8
valbonne_rng_metal,hold_slack_ns,0.083996
valbonne_rng_metal,max_delays_ns,4
valbonne_rng_metal,period_ns,8.51
valbonne_rng_metal,power_mw,30.336
valbonne_rng_metal,setup_slack_ns,0.626788
valbonne_rng_metal,synth_cells,30456
valbonne_rng_metal,timed_endpoints,30360
valbonne_rng_metal,wire_length_um,2.78147e+06
