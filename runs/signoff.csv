name,figure,value
mode_fir,bench_instant_cycles,256
mode_fir,bench_shot_end_ns,1.68213e+06
mode_fir,bench_shot_start_ns,656310
mode_fir,cell_area_um2,315493
mode_fir,core_area_um2,1.06691e+06
mode_fir,die_area_um2,1.11445e+06
mode_fir,excepted_endpoints,0
mode_fir,exceptions,5
mode_fir,hold_slack_ns,0.058388
mode_fir,period_ns,7.518
mode_fir,power_mw,45.1373
mode_fir,setup_slack_ns,0.512115
mode_fir,synth_cells,19795
mode_fir,timed_endpoints,17883
mode_fir,wire_length_um,1.09518e+06
turmerica_bf,bench_instant_cycles,256
turmerica_bf,bench_shot_end_ns,1.68213e+06
turmerica_bf,bench_shot_start_ns,656310
turmerica_bf,cell_area_um2,820082
turmerica_bf,core_area_um2,6.45916e+06
turmerica_bf,die_area_um2,6.59781e+06
turmerica_bf,excepted_endpoints,2420
turmerica_bf,exceptions,31
turmerica_bf,hold_slack_ns,0.066286
turmerica_bf,max_delays_ns,7.5
turmerica_bf,period_ns,7.518
turmerica_bf,power_mw,218.732
turmerica_bf,setup_slack_ns,0.080008
turmerica_bf,synth_cells,43420
turmerica_bf,timed_endpoints,52338
turmerica_bf,wire_length_um,3.71467e+06
