name,figure,value
cooktown_lfs,bench_block_cycles_per_job,14
cooktown_lfs,bench_block_latency_cycles,88
cooktown_lfs,bench_lane_cycles_per_block,14
cooktown_lfs,cell_area_um2,17617.2
cooktown_lfs,core_area_um2,41183.4
cooktown_lfs,die_area_um2,42993.2
cooktown_lfs,excepted_endpoints,16
cooktown_lfs,exceptions,8
cooktown_lfs,hold_slack_ns,0.008711
cooktown_lfs,max_delays_ns,2.0202
cooktown_lfs,period_ns,0.6734
cooktown_lfs,power_mw,159.874
cooktown_lfs,setup_slack_ns,0.018111
cooktown_lfs,synth_cells,94591
cooktown_lfs,timed_endpoints,97902
cooktown_lfs,wire_length_um,818050
cooktown_lfs_1633,bench_block_cycles_per_job,14
cooktown_lfs_1633,bench_block_latency_cycles,88
cooktown_lfs_1633,bench_lane_cycles_per_block,14
cooktown_lfs_1633,cell_area_um2,17853.3
cooktown_lfs_1633,core_area_um2,41183.4
cooktown_lfs_1633,die_area_um2,42993.2
cooktown_lfs_1633,excepted_endpoints,16
cooktown_lfs_1633,exceptions,8
cooktown_lfs_1633,hold_slack_ns,0.008276
cooktown_lfs_1633,max_delays_ns,1.83654
cooktown_lfs_1633,period_ns,0.61218
cooktown_lfs_1633,power_mw,172.613
cooktown_lfs_1633,setup_slack_ns,0.006445
cooktown_lfs_1633,synth_cells,95046
cooktown_lfs_1633,timed_endpoints,97902
cooktown_lfs_1633,wire_length_um,824431
cooktown_lfs_lane,bench_block_cycles_per_job,11.47
cooktown_lfs_lane,bench_block_latency_cycles,90
cooktown_lfs_lane,bench_lane_cycles_per_block,22.93
cooktown_lfs_lane,cell_area_um2,14130.4
cooktown_lfs_lane,core_area_um2,19399.6
cooktown_lfs_lane,die_area_um2,20062.1
cooktown_lfs_lane,excepted_endpoints,0
cooktown_lfs_lane,exceptions,2
cooktown_lfs_lane,hold_slack_ns,0.008127
cooktown_lfs_lane,period_ns,0.6734
cooktown_lfs_lane,power_mw,51.0484
cooktown_lfs_lane,setup_slack_ns,0.004872
cooktown_lfs_lane,synth_cells,74691
cooktown_lfs_lane,timed_endpoints,77904
cooktown_lfs_lane,wire_length_um,489521
