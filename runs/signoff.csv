name,figure,value
rac,bench_accepted_per_cycle,0.808
rac,bench_hit_latency_cycles,6
rac,bench_hits_per_cycle,1
rac,cell_area_um2,1.00116e+06
rac,core_area_um2,2.89361e+06
rac,die_area_um2,2.96167e+06
rac,excepted_endpoints,8
rac,exceptions,8
rac,hold_slack_ns,-0.034926
rac,max_delays_ns,21.42
rac,period_ns,7.14
rac,power_mw,77.1307
rac,setup_slack_ns,-4.54282
rac,synth_cells,38734
rac,timed_endpoints,36882
rac,wire_length_um,4.96008e+06
