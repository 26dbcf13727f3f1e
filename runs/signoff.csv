name,figure,value
cmp_channel,bench_cycles,4143
cmp_channel,bench_drain_from_ns,1351
cmp_channel,bench_drain_px_per_cycle,7.91
cmp_channel,bench_drain_to_ns,5493
cmp_channel,bench_merge_px_per_cycle,1.53
cmp_channel,bench_peer_px_per_cycle,0.44
cmp_channel,cell_area_um2,5892.1
cmp_channel,core_area_um2,10069.5
cmp_channel,die_area_um2,10534.1
cmp_channel,excepted_endpoints,246
cmp_channel,exceptions,16
cmp_channel,hold_slack_ns,0.005441
cmp_channel,max_delays_ns,11
cmp_channel,period_ns,1
cmp_channel,power_mw,5.86264
cmp_channel,setup_slack_ns,0.019769
cmp_channel,synth_cells,29831
cmp_channel,timed_endpoints,33332
cmp_channel,wire_length_um,168889
