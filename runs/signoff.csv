name,figure,value
ahm_lane,bench_msnapshots_per_s,28.325
ahm_lane,bench_ranks_per_cycle,1
ahm_lane,bench_snapshot_cycles,277
ahm_lane,cell_area_um2,13518.6
ahm_lane,core_area_um2,27872.9
ahm_lane,die_area_um2,28206.7
ahm_lane,excepted_endpoints,0
ahm_lane,exceptions,2
ahm_lane,hold_slack_ns,0.003391
ahm_lane,period_ns,1.01725
ahm_lane,power_mw,106.253
ahm_lane,setup_slack_ns,0.01348
ahm_lane,synth_cells,85995
ahm_lane,timed_endpoints,37490
ahm_lane,wire_length_um,526390
ahm_lane_revb,bench_msnapshots_per_s,28.325
ahm_lane_revb,bench_ranks_per_cycle,1
ahm_lane_revb,bench_snapshot_cycles,277
ahm_lane_revb,cell_area_um2,13526.2
ahm_lane_revb,core_area_um2,27872.9
ahm_lane_revb,die_area_um2,28206.7
ahm_lane_revb,eco_cells,81
ahm_lane_revb,excepted_endpoints,0
ahm_lane_revb,exceptions,2
ahm_lane_revb,hold_slack_ns,0.004554
ahm_lane_revb,period_ns,1.01725
ahm_lane_revb,power_mw,106.265
ahm_lane_revb,setup_slack_ns,0.008894
ahm_lane_revb,synth_cells,86262
ahm_lane_revb,timed_endpoints,37510
ahm_lane_revb,wire_length_um,527437
ahm_top,bench_msnapshots_per_s,28.325
ahm_top,bench_ranks_per_cycle,1
ahm_top,bench_snapshot_cycles,277
ahm_top,cell_area_um2,4590.7
ahm_top,core_area_um2,265192
ahm_top,die_area_um2,270128
ahm_top,excepted_endpoints,1300
ahm_top,exceptions,19
ahm_top,hold_slack_ns,0.004139
ahm_top,max_delays_ns,13.017
ahm_top,period_ns,1.01725
ahm_top,power_mw,5.73413
ahm_top,setup_slack_ns,0.005166
ahm_top,synth_cells,24479
ahm_top,timed_endpoints,33438
ahm_top,turnaround_cycles,21
ahm_top,wire_length_um,399019
ahm_top_revb,bench_msnapshots_per_s,28.391
ahm_top_revb,bench_ranks_per_cycle,1
ahm_top_revb,bench_snapshot_cycles,277
ahm_top_revb,cell_area_um2,4684.71
ahm_top_revb,core_area_um2,265192
ahm_top_revb,die_area_um2,270128
ahm_top_revb,excepted_endpoints,1300
ahm_top_revb,exceptions,19
ahm_top_revb,hold_slack_ns,0.00307
ahm_top_revb,max_delays_ns,13.017
ahm_top_revb,period_ns,1.01725
ahm_top_revb,power_mw,831.044
ahm_top_revb,setup_slack_ns,0.00938
ahm_top_revb,synth_cells,24479
ahm_top_revb,timed_endpoints,33518
ahm_top_revb,turnaround_cycles,21
ahm_top_revb,wire_length_um,398272
