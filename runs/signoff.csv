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
mxu_top,cell_area_um2,6344.87
mxu_top,core_area_um2,84057.1
mxu_top,die_area_um2,85371.8
mxu_top,excepted_endpoints,948
mxu_top,exceptions,18
mxu_top,hold_slack_ns,0.008885
mxu_top,max_delays_ns,4.941
mxu_top,period_ns,0.941
mxu_top,power_mw,91.0282
mxu_top,setup_slack_ns,0.01994
mxu_top,synth_cells,25000
mxu_top,timed_endpoints,40426
mxu_top,wire_length_um,699310
mxu_top_relu,bench_commit_return_ring_cycles,7
mxu_top_relu,bench_macs_per_cycle,127.57
mxu_top_relu,bench_row_latency_cycles,14
mxu_top_relu,cell_area_um2,6376.75
mxu_top_relu,core_area_um2,84057.1
mxu_top_relu,die_area_um2,85371.8
mxu_top_relu,excepted_endpoints,980
mxu_top_relu,exceptions,18
mxu_top_relu,hold_slack_ns,0.008885
mxu_top_relu,max_delays_ns,4.941
mxu_top_relu,period_ns,0.941
mxu_top_relu,power_mw,91.0643
mxu_top_relu,setup_slack_ns,0.018637
mxu_top_relu,synth_cells,25090
mxu_top_relu,timed_endpoints,40602
mxu_top_relu,wire_length_um,701528
