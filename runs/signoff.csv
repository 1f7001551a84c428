name,figure,value
sgc_ctrl,bench_cycles,11627
sgc_ctrl,bench_rd_lines_per_kcycle,990
sgc_ctrl,bench_wr_lines_per_kcycle,997
sgc_ctrl,cell_area_um2,6551.13
sgc_ctrl,core_area_um2,19795.6
sgc_ctrl,die_area_um2,20408
sgc_ctrl,excepted_endpoints,0
sgc_ctrl,exceptions,2
sgc_ctrl,hold_slack_ns,-0.007278
sgc_ctrl,period_ns,0.941
sgc_ctrl,power_mw,36.6274
sgc_ctrl,setup_slack_ns,-0.08974
sgc_ctrl,synth_cells,39095
sgc_ctrl,timed_endpoints,28186
sgc_ctrl,wire_length_um,433708
