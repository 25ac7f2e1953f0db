name,figure,value
cooktown_lfs,bench_block_cycles_per_job,23.05
cooktown_lfs,bench_block_latency_cycles,95
cooktown_lfs,bench_lane_cycles_per_block,23.05
cooktown_lfs,cell_area_um2,17306.2
cooktown_lfs,core_area_um2,41183.4
cooktown_lfs,die_area_um2,42993.2
cooktown_lfs,excepted_endpoints,16
cooktown_lfs,exceptions,8
cooktown_lfs,hold_slack_ns,0.011765
cooktown_lfs,max_delays_ns,2.0202
cooktown_lfs,period_ns,0.6734
cooktown_lfs,power_mw,147.666
cooktown_lfs,setup_slack_ns,0.010116
cooktown_lfs,synth_cells,84321
cooktown_lfs,timed_endpoints,89056
cooktown_lfs,wire_length_um,784886
