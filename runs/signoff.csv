name,figure,value
mxu_tile,bench_commit_return_ring_cycles,7
mxu_tile,bench_macs_per_cycle,127.57
mxu_tile,bench_row_latency_cycles,14
mxu_tile,cell_area_um2,3279.38
mxu_tile,core_area_um2,5056.27
mxu_tile,die_area_um2,5056.27
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.010447
mxu_tile,period_ns,0.941
mxu_tile,power_mw,5.50727
mxu_tile,setup_slack_ns,0.055841
mxu_tile,synth_cells,16457
mxu_tile,timed_endpoints,17162
mxu_tile,wire_length_um,108588
mxu_top,bench_commit_return_ring_cycles,7
mxu_top,bench_macs_per_cycle,127.57
mxu_top,bench_row_latency_cycles,14
mxu_top,cell_area_um2,7049.46
mxu_top,core_area_um2,83329.4
mxu_top,die_area_um2,84657.9
mxu_top,excepted_endpoints,980
mxu_top,exceptions,18
mxu_top,hold_slack_ns,0.009941
mxu_top,max_delays_ns,4.941
mxu_top,period_ns,0.941
mxu_top,power_mw,91.678
mxu_top,setup_slack_ns,0.011667
mxu_top,synth_cells,26665
mxu_top,timed_endpoints,43206
mxu_top,wire_length_um,599266
