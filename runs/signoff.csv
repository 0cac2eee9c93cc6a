name,figure,value
cloncurry_sova,bench_cycles,13229
cloncurry_sova,bench_early_latency_cycles,10
cloncurry_sova,bench_throughput_mbps,280.1
cloncurry_sova,cell_area_um2,444974
cloncurry_sova,core_area_um2,2.11396e+06
cloncurry_sova,die_area_um2,2.17826e+06
cloncurry_sova,excepted_endpoints,1936
cloncurry_sova,exceptions,16
cloncurry_sova,hold_slack_ns,0.058057
cloncurry_sova,max_delays_ns,37.14
cloncurry_sova,period_ns,7.14
cloncurry_sova,power_mw,70.6988
cloncurry_sova,setup_slack_ns,0.107458
cloncurry_sova,synth_cells,21329
cloncurry_sova,timed_endpoints,16694
cloncurry_sova,wire_length_um,1.79113e+06
cloncurry_sova_150,bench_cycles,13276
cloncurry_sova_150,bench_early_latency_cycles,10
cloncurry_sova_150,bench_throughput_mbps,300.3
cloncurry_sova_150,cell_area_um2,449060
cloncurry_sova_150,core_area_um2,2.11396e+06
cloncurry_sova_150,die_area_um2,2.17826e+06
cloncurry_sova_150,excepted_endpoints,1960
cloncurry_sova_150,exceptions,16
cloncurry_sova_150,hold_slack_ns,0.050922
cloncurry_sova_150,max_delays_ns,36.66
cloncurry_sova_150,period_ns,6.66
cloncurry_sova_150,power_mw,75.7215
cloncurry_sova_150,setup_slack_ns,0.063554
cloncurry_sova_150,synth_cells,21478
cloncurry_sova_150,timed_endpoints,16773
cloncurry_sova_150,wire_length_um,1.8662e+06
cloncurry_sova_150_lp,bench_cycles,13276
cloncurry_sova_150_lp,bench_early_latency_cycles,10
cloncurry_sova_150_lp,bench_throughput_mbps,300.3
cloncurry_sova_150_lp,cell_area_um2,453448
cloncurry_sova_150_lp,cell_power_mw,37.6467
cloncurry_sova_150_lp,core_area_um2,2.11396e+06
cloncurry_sova_150_lp,die_area_um2,2.17826e+06
cloncurry_sova_150_lp,excepted_endpoints,1980
cloncurry_sova_150_lp,exceptions,16
cloncurry_sova_150_lp,hold_slack_ns,0.05011
cloncurry_sova_150_lp,max_delays_ns,36.66
cloncurry_sova_150_lp,period_ns,6.66
cloncurry_sova_150_lp,power_mw,68.1666
cloncurry_sova_150_lp,setup_slack_ns,0.07845
cloncurry_sova_150_lp,synth_cells,22531
cloncurry_sova_150_lp,timed_endpoints,16895
cloncurry_sova_150_lp,wire_length_um,1.90678e+06
cloncurry_sova_compact,bench_cycles,13276
cloncurry_sova_compact,bench_early_latency_cycles,10
cloncurry_sova_compact,bench_throughput_mbps,300.3
cloncurry_sova_compact,cell_area_um2,451281
cloncurry_sova_compact,cell_power_mw,39.3958
cloncurry_sova_compact,core_area_um2,1.6832e+06
cloncurry_sova_compact,die_area_um2,1.74063e+06
cloncurry_sova_compact,excepted_endpoints,1976
cloncurry_sova_compact,exceptions,16
cloncurry_sova_compact,hold_slack_ns,0.051716
cloncurry_sova_compact,max_delays_ns,36.66
cloncurry_sova_compact,period_ns,6.66
cloncurry_sova_compact,power_mw,69.9282
cloncurry_sova_compact,setup_slack_ns,0.084598
cloncurry_sova_compact,synth_cells,22477
cloncurry_sova_compact,timed_endpoints,16908
cloncurry_sova_compact,wire_length_um,1.78424e+06
cloncurry_sova_erasure,bench_cycles,13229
cloncurry_sova_erasure,bench_early_latency_cycles,10
cloncurry_sova_erasure,bench_throughput_mbps,280.1
cloncurry_sova_erasure,cell_area_um2,446455
cloncurry_sova_erasure,core_area_um2,2.11396e+06
cloncurry_sova_erasure,die_area_um2,2.17826e+06
cloncurry_sova_erasure,excepted_endpoints,1966
cloncurry_sova_erasure,exceptions,16
cloncurry_sova_erasure,hold_slack_ns,0.057948
cloncurry_sova_erasure,max_delays_ns,37.14
cloncurry_sova_erasure,period_ns,7.14
cloncurry_sova_erasure,power_mw,70.7854
cloncurry_sova_erasure,setup_slack_ns,0.123205
cloncurry_sova_erasure,synth_cells,21478
cloncurry_sova_erasure,timed_endpoints,16776
cloncurry_sova_erasure,wire_length_um,1.79812e+06
