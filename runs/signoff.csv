name,figure,value
sgc_ctrl,bench_cycles,11595
sgc_ctrl,bench_rd_lines_per_kcycle,991
sgc_ctrl,bench_wr_lines_per_kcycle,997
sgc_ctrl,cell_area_um2,6861.92
sgc_ctrl,core_area_um2,19795.6
sgc_ctrl,die_area_um2,20408
sgc_ctrl,excepted_endpoints,0
sgc_ctrl,exceptions,2
sgc_ctrl,hold_slack_ns,0.006695
sgc_ctrl,period_ns,0.941
sgc_ctrl,power_mw,37.4769
sgc_ctrl,setup_slack_ns,0.004373
sgc_ctrl,synth_cells,41369
sgc_ctrl,timed_endpoints,28786
sgc_ctrl,wire_length_um,422761
sgc_lane,bench_cycles,11595
sgc_lane,bench_rd_lines_per_kcycle,991
sgc_lane,bench_wr_lines_per_kcycle,997
sgc_lane,cell_area_um2,6865.85
sgc_lane,core_area_um2,14541.5
sgc_lane,die_area_um2,15073.2
sgc_lane,excepted_endpoints,0
sgc_lane,exceptions,2
sgc_lane,hold_slack_ns,0.000989
sgc_lane,period_ns,0.941
sgc_lane,power_mw,54.6922
sgc_lane,setup_slack_ns,0.004295
sgc_lane,synth_cells,39227
sgc_lane,timed_endpoints,42054
sgc_lane,wire_length_um,512136
sgc_lane_eco,bench_cycles,11595
sgc_lane_eco,bench_rd_lines_per_kcycle,991
sgc_lane_eco,bench_wr_lines_per_kcycle,997
sgc_lane_eco,cell_area_um2,6868.92
sgc_lane_eco,core_area_um2,14541.5
sgc_lane_eco,die_area_um2,15073.2
sgc_lane_eco,eco_changed_pct,0.0983548
sgc_lane_eco,excepted_endpoints,0
sgc_lane_eco,exceptions,2
sgc_lane_eco,hold_slack_ns,0.000994
sgc_lane_eco,period_ns,0.941
sgc_lane_eco,power_mw,54.6968
sgc_lane_eco,setup_slack_ns,0.004345
sgc_lane_eco,synth_cells,39364
sgc_lane_eco,timed_endpoints,42062
sgc_lane_eco,wire_length_um,512457
sgc_top,bench_cycles,11595
sgc_top,bench_rd_lines_per_kcycle,991
sgc_top,bench_wr_lines_per_kcycle,997
sgc_top,cell_area_um2,4883.25
sgc_top,core_area_um2,125838
sgc_top,die_area_um2,129409
sgc_top,excepted_endpoints,5494
sgc_top,exceptions,5
sgc_top,hold_slack_ns,0.000242
sgc_top,period_ns,0.941
sgc_top,power_mw,286.444
sgc_top,setup_slack_ns,-0.116619
sgc_top,synth_cells,21417
sgc_top,timed_endpoints,23886
sgc_top,wire_length_um,1.07187e+06
