name,figure,value
valbonne_rng,bench_cycles_per_sample,3
valbonne_rng,bench_search_cycles,12477
valbonne_rng,cell_area_um2,708173
valbonne_rng,core_area_um2,3.45913e+06
valbonne_rng,die_area_um2,3.54259e+06
valbonne_rng,excepted_endpoints,12
valbonne_rng,exceptions,8
valbonne_rng,hold_slack_ns,0.093415
valbonne_rng,max_delays_ns,4
valbonne_rng,period_ns,8.51
valbonne_rng,power_mw,48.8761
valbonne_rng,setup_slack_ns,0.973395
valbonne_rng,synth_cells,29168
valbonne_rng,timed_endpoints,28509
valbonne_rng,wire_length_um,2.60442e+06
valbonne_rng_eco,bench_cycles_per_sample,3
valbonne_rng_eco,bench_search_cycles,12477
valbonne_rng_eco,cell_area_um2,733094
valbonne_rng_eco,core_area_um2,3.45913e+06
valbonne_rng_eco,die_area_um2,3.54259e+06
valbonne_rng_eco,excepted_endpoints,12
valbonne_rng_eco,exceptions,8
valbonne_rng_eco,hold_slack_ns,0.100572
valbonne_rng_eco,max_delays_ns,4
valbonne_rng_eco,period_ns,8.51
valbonne_rng_eco,power_mw,49.5946
valbonne_rng_eco,setup_slack_ns,0.739178
valbonne_rng_eco,synth_cells,29168
valbonne_rng_eco,timed_endpoints,28509
valbonne_rng_eco,wire_length_um,2.63346e+06
