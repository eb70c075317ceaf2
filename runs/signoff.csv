name,figure,value
frer,bench_random_updates_per_kcycle,3883
frer,bench_updates_per_kcycle,3966
frer,bench_verdict_latency_cycles,7
frer,cell_area_um2,2.82444e+06
frer,core_area_um2,6.3405e+06
frer,die_area_um2,6.45143e+06
frer,excepted_endpoints,4522
frer,exceptions,8
frer,hold_slack_ns,0.104027
frer,max_delays_ns,46.4
frer,period_ns,6.4
frer,power_mw,173.694
frer,setup_slack_ns,0.050625
frer,synth_cells,104612
frer,timed_endpoints,120232
frer,wire_length_um,1.09351e+07
