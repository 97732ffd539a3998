name,figure,value
cfr_channel,bench_latency_spread_cycles,0
cfr_channel,bench_release_latency_cycles,53
cfr_channel,bench_samples_per_cycle,2
cfr_channel,cell_area_um2,9898.74
cfr_channel,core_area_um2,17137.8
cfr_channel,die_area_um2,17440.7
cfr_channel,excepted_endpoints,314
cfr_channel,exceptions,18
cfr_channel,hold_slack_ns,0.006385
cfr_channel,max_delays_ns,0.6
cfr_channel,period_ns,0.8138
cfr_channel,power_mw,20.7064
cfr_channel,setup_slack_ns,0.010065
cfr_channel,synth_cells,74002
cfr_channel,timed_endpoints,30366
cfr_channel,wire_length_um,243760
cfr_top,bench_latency_spread_cycles,0
cfr_top,bench_release_latency_cycles,53
cfr_top,bench_samples_per_cycle,2
cfr_top,cell_area_um2,1726.14
cfr_top,core_area_um2,93457
cfr_top,die_area_um2,94134.5
cfr_top,die_aspect_ratio,2.20072
cfr_top,excepted_endpoints,336
cfr_top,exceptions,19
cfr_top,hold_slack_ns,0.007145
cfr_top,max_delays_ns,0.6
cfr_top,period_ns,0.8138
cfr_top,power_mw,130.168
cfr_top,setup_slack_ns,0.063096
cfr_top,synth_cells,7661
cfr_top,timed_endpoints,9867
cfr_top,wire_length_um,154542
