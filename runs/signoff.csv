name,figure,value
shiba_veu,bench_cycles,6364
shiba_veu,bench_long_round_trip_verbs_per_kcycle,299
shiba_veu,bench_looper_verbs_per_kcycle,1000
shiba_veu,bench_port_limit_verbs_per_kcycle,1000
shiba_veu,bench_two_field_verbs_per_kcycle,1000
shiba_veu,bench_verbs_per_kcycle,1000
shiba_veu,cell_area_um2,9158.98
shiba_veu,core_area_um2,25474.2
shiba_veu,die_area_um2,26901.8
shiba_veu,excepted_endpoints,2792
shiba_veu,exceptions,20
shiba_veu,hold_slack_ns,0.000758
shiba_veu,max_delays_ns,13.25
shiba_veu,period_ns,1.25
shiba_veu,power_mw,87.1131
shiba_veu,setup_slack_ns,0.018718
shiba_veu,synth_cells,55414
shiba_veu,timed_endpoints,44266
shiba_veu,wire_length_um,635957
