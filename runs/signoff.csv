name,figure,value
cluster,cell_area_um2,13623.5
cluster,core_area_um2,249281
cluster,die_area_um2,249291
cluster,excepted_endpoints,19656
cluster,exceptions,20
cluster,hold_slack_ns,0.000122
cluster,max_delays_ns,7.752
cluster,period_ns,0.952
cluster,setup_slack_ns,-0.190835
cluster,synth_cells,42994
cluster,timed_endpoints,43568
cluster,wire_length_um,1.95289e+06
