name,figure,value
cluster,bench_lane_issue_min_pct,87.83
cluster,bench_peak_end_ns,5571.4
cluster,bench_peak_issue_pct,97.06
cluster,bench_peak_start_ns,5002.3
cluster,cell_area_um2,14065.3
cluster,core_area_um2,249281
cluster,die_area_um2,249291
cluster,excepted_endpoints,19651
cluster,exceptions,20
cluster,hold_slack_ns,0.007898
cluster,max_delays_ns,7.752
cluster,period_ns,0.952
cluster,setup_slack_ns,-0.257591
cluster,synth_cells,42994
cluster,timed_endpoints,43568
cluster,wire_length_um,1.94946e+06
tile,bench_lane_issue_min_pct,87.83
tile,bench_peak_end_ns,5571.4
tile,bench_peak_issue_pct,97.06
tile,bench_peak_start_ns,5002.3
tile,cell_area_um2,8194.34
tile,core_area_um2,15070.7
tile,die_area_um2,15357.6
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.005253
tile,period_ns,0.952
tile,power_mw,5.2721
tile,setup_slack_ns,0.008473
tile,synth_cells,41432
tile,timed_endpoints,34188
tile,wire_length_um,670692
