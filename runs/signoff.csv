name,figure,value
rre,bench_segments_per_cycle,0.9731
rre,cell_area_um2,21973.9
rre,core_area_um2,65488.2
rre,die_area_um2,67850
rre,excepted_endpoints,10
rre,exceptions,8
rre,hold_slack_ns,0.006569
rre,max_delays_ns,0.87
rre,period_ns,0.87
rre,power_mw,221.513
rre,setup_slack_ns,0.038278
rre,synth_cells,116073
rre,timed_endpoints,111978
rre,wire_length_um,1.34067e+06
rre_eco,bench_segments_per_cycle,0.9731
rre_eco,cell_area_um2,21989
rre_eco,core_area_um2,65488.2
rre_eco,die_area_um2,67850
rre_eco,eco_touched_pct,0.169616
rre_eco,excepted_endpoints,10
rre_eco,exceptions,8
rre_eco,hold_slack_ns,0.007986
rre_eco,max_delays_ns,0.833
rre_eco,period_ns,0.833
rre_eco,power_mw,227.451
rre_eco,setup_slack_ns,0.007097
rre_eco,synth_cells,116073
rre_eco,timed_endpoints,111978
rre_eco,wire_length_um,1.34092e+06
