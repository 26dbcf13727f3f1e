name,figure,value
cmp_channel,bench_cycles,4143
cmp_channel,bench_drain_from_ns,1351
cmp_channel,bench_drain_px_per_cycle,7.91
cmp_channel,bench_drain_to_ns,5493
cmp_channel,bench_merge_px_per_cycle,1.53
cmp_channel,bench_peer_px_per_cycle,0.44
cmp_channel,cell_area_um2,5668.3
cmp_channel,core_area_um2,10304.6
cmp_channel,die_area_um2,10774.2
cmp_channel,excepted_endpoints,250
cmp_channel,exceptions,16
cmp_channel,hold_slack_ns,0.007975
cmp_channel,max_delays_ns,11
cmp_channel,period_ns,1
cmp_channel,power_mw,5.12739
cmp_channel,setup_slack_ns,0.020573
cmp_channel,synth_cells,29416
cmp_channel,timed_endpoints,33630
cmp_channel,wire_length_um,173836
currant_cmp,bench_cycles,4143
currant_cmp,bench_drain_from_ns,1351
currant_cmp,bench_drain_px_per_cycle,7.91
currant_cmp,bench_drain_to_ns,5493
currant_cmp,bench_merge_px_per_cycle,1.53
currant_cmp,bench_peer_px_per_cycle,0.44
currant_cmp,cell_area_um2,5298.93
currant_cmp,core_area_um2,197983
currant_cmp,die_area_um2,200104
currant_cmp,excepted_endpoints,224
currant_cmp,exceptions,18
currant_cmp,hold_slack_ns,0.008709
currant_cmp,max_delays_ns,11
currant_cmp,period_ns,1
currant_cmp,power_mw,166.247
currant_cmp,setup_slack_ns,0.016696
currant_cmp,synth_cells,18846
currant_cmp,timed_endpoints,26295
currant_cmp,wire_length_um,946639
