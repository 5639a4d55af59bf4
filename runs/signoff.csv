name,figure,value
shiba_veu,bench_cycles,6385
shiba_veu,bench_long_round_trip_verbs_per_kcycle,618
shiba_veu,bench_looper_verbs_per_kcycle,1000
shiba_veu,bench_two_field_verbs_per_kcycle,1000
shiba_veu,bench_verbs_per_kcycle,1000
shiba_veu,cell_area_um2,9822.98
shiba_veu,core_area_um2,27191.1
shiba_veu,die_area_um2,28665.4
shiba_veu,excepted_endpoints,2728
shiba_veu,exceptions,20
shiba_veu,hold_slack_ns,0.001998
shiba_veu,max_delays_ns,13.25
shiba_veu,period_ns,1.25
shiba_veu,power_mw,86.7657
shiba_veu,setup_slack_ns,0.010072
shiba_veu,synth_cells,60943
shiba_veu,timed_endpoints,46794
shiba_veu,wire_length_um,506522
