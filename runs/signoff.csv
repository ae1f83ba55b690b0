name,figure,value
ahm_lane,bench_msnapshots_per_s,28.391
ahm_lane,bench_ranks_per_cycle,1
ahm_lane,bench_snapshot_cycles,277
ahm_lane,cell_area_um2,13426.3
ahm_lane,core_area_um2,27872.9
ahm_lane,die_area_um2,28206.7
ahm_lane,excepted_endpoints,0
ahm_lane,exceptions,2
ahm_lane,hold_slack_ns,0.001606
ahm_lane,period_ns,1.01725
ahm_lane,power_mw,103.194
ahm_lane,setup_slack_ns,0.011987
ahm_lane,synth_cells,86038
ahm_lane,timed_endpoints,37390
ahm_lane,wire_length_um,526433
ahm_lane_revb,bench_msnapshots_per_s,28.391
ahm_lane_revb,bench_ranks_per_cycle,1
ahm_lane_revb,bench_snapshot_cycles,277
ahm_lane_revb,cell_area_um2,13432.9
ahm_lane_revb,core_area_um2,27872.9
ahm_lane_revb,die_area_um2,28206.7
ahm_lane_revb,eco_cells,66
ahm_lane_revb,excepted_endpoints,0
ahm_lane_revb,exceptions,2
ahm_lane_revb,hold_slack_ns,0.001971
ahm_lane_revb,period_ns,1.01725
ahm_lane_revb,power_mw,103.207
ahm_lane_revb,setup_slack_ns,0.012314
ahm_lane_revb,synth_cells,86598
ahm_lane_revb,timed_endpoints,37410
ahm_lane_revb,wire_length_um,527408
