name,figure,value
valbonne_rng,bench_cycles_per_sample,3
valbonne_rng,bench_search_cycles,12477
valbonne_rng,cell_area_um2,711107
valbonne_rng,core_area_um2,3.45913e+06
valbonne_rng,die_area_um2,3.54259e+06
valbonne_rng,excepted_endpoints,10
valbonne_rng,exceptions,8
valbonne_rng,hold_slack_ns,0.094328
valbonne_rng,max_delays_ns,4
valbonne_rng,period_ns,8.51
valbonne_rng,power_mw,49.0262
valbonne_rng,setup_slack_ns,1.03055
valbonne_rng,synth_cells,29168
valbonne_rng,timed_endpoints,28508
valbonne_rng,wire_length_um,2.58962e+06
valbonne_rng_eco,bench_cycles_per_sample,3
valbonne_rng_eco,bench_search_cycles,12477
valbonne_rng_eco,cell_area_um2,736737
valbonne_rng_eco,core_area_um2,3.45913e+06
valbonne_rng_eco,die_area_um2,3.54259e+06
valbonne_rng_eco,excepted_endpoints,10
valbonne_rng_eco,exceptions,8
valbonne_rng_eco,hold_slack_ns,0.102542
valbonne_rng_eco,max_delays_ns,4
valbonne_rng_eco,period_ns,8.51
valbonne_rng_eco,power_mw,49.7599
valbonne_rng_eco,setup_slack_ns,0.681032
valbonne_rng_eco,synth_cells,29168
valbonne_rng_eco,timed_endpoints,28508
valbonne_rng_eco,wire_length_um,2.62165e+06
