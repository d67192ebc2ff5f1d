name,figure,value
rac,bench_accepted_per_cycle,0.758
rac,bench_attach_first_read_cycles,7
rac,bench_attach_fourth_read_cycles,16
rac,bench_attached_reads_accepted,21
rac,bench_fill_wait_cycles,35.76
rac,bench_forwarded_read_share,0
rac,bench_hit_latency_cycles,6
rac,bench_hits_per_cycle,1
rac,bench_lost_word_requests_again,2
rac,bench_written_word_asked_again,1
rac,cell_area_um2,1.0312e+06
rac,core_area_um2,2.89361e+06
rac,die_area_um2,2.96167e+06
rac,excepted_endpoints,8
rac,exceptions,8
rac,hold_slack_ns,0.018854
rac,max_delays_ns,21.42
rac,period_ns,7.14
rac,power_mw,94.7597
rac,setup_slack_ns,-0.339497
rac,synth_cells,36711
rac,timed_endpoints,37448
rac,wire_length_um,5.23149e+06
rac-final,bench_accepted_per_cycle,0.773
rac-final,bench_attach_first_read_cycles,3
rac-final,bench_attach_fourth_read_cycles,6
rac-final,bench_attached_reads_accepted,64
rac-final,bench_fill_wait_cycles,7.2
rac-final,bench_forwarded_read_share,0.21
rac-final,bench_hit_latency_cycles,6
rac-final,bench_hits_per_cycle,1
rac-final,bench_lost_word_requests_again,1
rac-final,bench_written_word_asked_again,0
rac-final,cell_area_um2,1.17851e+06
rac-final,core_area_um2,2.89361e+06
rac-final,die_area_um2,2.96167e+06
rac-final,excepted_endpoints,8
rac-final,exceptions,8
rac-final,hold_slack_ns,0.034291
rac-final,max_delays_ns,21.42
rac-final,period_ns,7.14
rac-final,power_mw,107.268
rac-final,setup_slack_ns,-1.25373
rac-final,synth_cells,40998
rac-final,timed_endpoints,40758
rac-final,wire_length_um,6.2382e+06
