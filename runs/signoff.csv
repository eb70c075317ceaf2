name,figure,value
frer,bench_random_updates_per_kcycle,3883
frer,bench_updates_per_kcycle,3966
frer,bench_verdict_latency_cycles,7
frer,cell_area_um2,2.85629e+06
frer,core_area_um2,6.33947e+06
frer,die_area_um2,6.4504e+06
frer,excepted_endpoints,4546
frer,exceptions,8
frer,hold_slack_ns,0.127234
frer,max_delays_ns,46.4
frer,period_ns,6.4
frer,power_mw,160.302
frer,setup_slack_ns,0.127482
frer,synth_cells,104728
frer,timed_endpoints,120232
frer,wire_length_um,1.10868e+07
frer_eco,bench_random_updates_per_kcycle,3883
frer_eco,bench_updates_per_kcycle,3966
frer_eco,bench_verdict_latency_cycles,7
frer_eco,cell_area_um2,2.85658e+06
frer_eco,core_area_um2,6.33947e+06
frer_eco,die_area_um2,6.4504e+06
frer_eco,excepted_endpoints,4546
frer_eco,exceptions,8
frer_eco,hold_slack_ns,0.127234
frer_eco,max_delays_ns,46.154
frer_eco,period_ns,6.154
frer_eco,power_mw,166.691
frer_eco,setup_slack_ns,0.086113
frer_eco,synth_cells,104728
frer_eco,timed_endpoints,120232
frer_eco,wire_length_um,1.10872e+07
