name,figure,value
cooktown_lfs,bench_block_cycles_per_job,14
cooktown_lfs,bench_block_latency_cycles,88
cooktown_lfs,bench_lane_cycles_per_block,14
cooktown_lfs,cell_area_um2,18883
cooktown_lfs,core_area_um2,41183.4
cooktown_lfs,die_area_um2,42993.2
cooktown_lfs,excepted_endpoints,16
cooktown_lfs,exceptions,8
cooktown_lfs,hold_slack_ns,0.00846
cooktown_lfs,max_delays_ns,2.0202
cooktown_lfs,period_ns,0.6734
cooktown_lfs,power_mw,169.18
cooktown_lfs,setup_slack_ns,0.007912
cooktown_lfs,synth_cells,88157
cooktown_lfs,timed_endpoints,98792
cooktown_lfs,wire_length_um,846832
