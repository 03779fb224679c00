name,figure,value
rre,bench_segments_per_cycle,1.0005
rre,cell_area_um2,30242.5
rre,core_area_um2,65488.2
rre,die_area_um2,67850
rre,excepted_endpoints,8
rre,exceptions,8
rre,hold_slack_ns,0.006847
rre,max_delays_ns,0.87
rre,period_ns,0.87
rre,power_mw,236.172
rre,setup_slack_ns,0.009704
rre,synth_cells,157535
rre,timed_endpoints,162213
rre,wire_length_um,1.78068e+06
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
