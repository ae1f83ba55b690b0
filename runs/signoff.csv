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
