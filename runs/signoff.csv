name,figure,value
frer,bench_random_updates_per_kcycle,3883
frer,bench_updates_per_kcycle,3966
frer,bench_verdict_latency_cycles,7
frer,cell_area_um2,2.86555e+06
frer,core_area_um2,6.3405e+06
frer,die_area_um2,6.45143e+06
frer,excepted_endpoints,4522
frer,exceptions,8
frer,hold_slack_ns,0.115345
frer,max_delays_ns,46.4
frer,period_ns,6.4
frer,power_mw,174.408
frer,setup_slack_ns,0.156219
frer,synth_cells,104612
frer,timed_endpoints,120232
frer,wire_length_um,1.09351e+07
frer_eco,bench_random_updates_per_kcycle,3883
frer_eco,bench_updates_per_kcycle,3966
frer_eco,bench_verdict_latency_cycles,7
frer_eco,cell_area_um2,2.86576e+06
frer_eco,core_area_um2,6.3405e+06
frer_eco,die_area_um2,6.45143e+06
frer_eco,excepted_endpoints,4522
frer_eco,exceptions,8
frer_eco,hold_slack_ns,0.115345
frer_eco,max_delays_ns,46.154
frer_eco,period_ns,6.154
frer_eco,power_mw,181.355
frer_eco,setup_slack_ns,0.148384
frer_eco,synth_cells,104612
frer_eco,timed_endpoints,120232
frer_eco,wire_length_um,1.09355e+07
