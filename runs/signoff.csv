name,figure,value
rre,bench_segments_per_cycle,1.0004
rre,cell_area_um2,28025.1
rre,core_area_um2,65488.2
rre,die_area_um2,67850
rre,excepted_endpoints,8
rre,exceptions,8
rre,hold_slack_ns,0.00532
rre,max_delays_ns,0.87
rre,period_ns,0.87
rre,power_mw,235.829
rre,setup_slack_ns,0.013671
rre,synth_cells,146589
rre,timed_endpoints,146077
rre,wire_length_um,1.70235e+06
rre_eco,bench_segments_per_cycle,1.0487
rre_eco,cell_area_um2,23545.6
rre_eco,core_area_um2,65488.2
rre_eco,die_area_um2,67850
rre_eco,eco_touched_pct,0.171697
rre_eco,excepted_endpoints,8
rre_eco,exceptions,8
rre_eco,hold_slack_ns,0.00719
rre_eco,max_delays_ns,0.833
rre_eco,period_ns,0.833
rre_eco,power_mw,231.573
rre_eco,setup_slack_ns,0.012732
rre_eco,synth_cells,125582
rre_eco,timed_endpoints,122089
rre_eco,wire_length_um,1.41642e+06
