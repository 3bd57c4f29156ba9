name,figure,value
rqd_tile,bench_block_cycles,2269
rqd_tile,bench_latency_cycles,91
rqd_tile,bench_row_cycles,16
rqd_tile,cell_area_um2,4910.3
rqd_tile,core_area_um2,7694.51
rqd_tile,die_area_um2,8078.95
rqd_tile,excepted_endpoints,0
rqd_tile,exceptions,2
rqd_tile,hold_slack_ns,0.00185
rqd_tile,period_ns,0.889
rqd_tile,power_mw,8.5786
rqd_tile,setup_slack_ns,0.064012
rqd_tile,synth_cells,30011
rqd_tile,timed_endpoints,21692
rqd_tile,wire_length_um,132170
rqd_top,bench_block_cycles,2269
rqd_top,bench_latency_cycles,91
rqd_top,bench_row_cycles,16
rqd_top,cell_area_um2,4838.43
rqd_top,core_area_um2,187273
rqd_top,die_area_um2,188570
rqd_top,excepted_endpoints,8
rqd_top,exceptions,4
rqd_top,hold_slack_ns,0.000508
rqd_top,max_delays_ns,0.3
rqd_top,period_ns,0.889
rqd_top,power_mw,147.003
rqd_top,setup_slack_ns,0.011483
rqd_top,synth_cells,16101
rqd_top,timed_endpoints,36172
rqd_top,wire_length_um,478386
