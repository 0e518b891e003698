name,figure,value
fcj_lane,bench_core_blocks_per_kcycle,1000
fcj_lane,bench_cycles,60000
fcj_lane,bench_idle_end_ns,13043
fcj_lane,bench_idle_start_ns,8243
fcj_lane,bench_workload_end_ns,62743
fcj_lane,bench_workload_frames,1973
fcj_lane,bench_workload_start_ns,4743
fcj_lane,bench_zero_delay_latency_ns,53.53
fcj_lane,cell_area_um2,12407.6
fcj_lane,cell_power_mw,21.8361
fcj_lane,core_area_um2,28219.3
fcj_lane,die_area_um2,29719.3
fcj_lane,excepted_endpoints,16558
fcj_lane,exceptions,22
fcj_lane,hold_slack_ns,0.004964
fcj_lane,max_delays_ns,1
fcj_lane,period_ns,1
fcj_lane,power_mw,70.3379
fcj_lane,setup_slack_ns,0.041326
fcj_lane,synth_cells,61179
fcj_lane,timed_endpoints,77592
fcj_lane,wire_length_um,590932
fcj_lane_eco1,bench_core_blocks_per_kcycle,1000
fcj_lane_eco1,bench_cycles,60000
fcj_lane_eco1,bench_idle_end_ns,13043
fcj_lane_eco1,bench_idle_start_ns,8243
fcj_lane_eco1,bench_workload_end_ns,62743
fcj_lane_eco1,bench_workload_frames,1973
fcj_lane_eco1,bench_workload_start_ns,4743
fcj_lane_eco1,bench_zero_delay_latency_ns,53.53
fcj_lane_eco1,cell_area_um2,12286.6
fcj_lane_eco1,cell_power_mw,21.6666
fcj_lane_eco1,core_area_um2,28219.3
fcj_lane_eco1,die_area_um2,29719.3
fcj_lane_eco1,excepted_endpoints,16518
fcj_lane_eco1,exceptions,22
fcj_lane_eco1,hold_slack_ns,0.005584
fcj_lane_eco1,max_delays_ns,1
fcj_lane_eco1,period_ns,1
fcj_lane_eco1,power_mw,70.1727
fcj_lane_eco1,setup_slack_ns,0.0275
fcj_lane_eco1,synth_cells,60064
fcj_lane_eco1,timed_endpoints,76888
fcj_lane_eco1,wire_length_um,601496
fcj_lane_eco2,bench_core_blocks_per_kcycle,1000
fcj_lane_eco2,bench_cycles,60000
fcj_lane_eco2,bench_idle_end_ns,13043
fcj_lane_eco2,bench_idle_start_ns,8243
fcj_lane_eco2,bench_workload_end_ns,62743
fcj_lane_eco2,bench_workload_frames,1973
fcj_lane_eco2,bench_workload_start_ns,4743
fcj_lane_eco2,bench_zero_delay_latency_ns,53.53
fcj_lane_eco2,cell_area_um2,12286.6
fcj_lane_eco2,cell_power_mw,21.6783
fcj_lane_eco2,core_area_um2,28219.3
fcj_lane_eco2,die_area_um2,29719.3
fcj_lane_eco2,excepted_endpoints,16518
fcj_lane_eco2,exceptions,22
fcj_lane_eco2,hold_slack_ns,0.005584
fcj_lane_eco2,max_delays_ns,1
fcj_lane_eco2,period_ns,1
fcj_lane_eco2,power_mw,70.1845
fcj_lane_eco2,setup_slack_ns,0.0275
fcj_lane_eco2,synth_cells,59597
fcj_lane_eco2,timed_endpoints,76888
fcj_lane_eco2,wire_length_um,604309
