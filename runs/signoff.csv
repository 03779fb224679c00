name,figure,value
rre,bench_segments_per_cycle,1.0005
rre,cell_area_um2,30540.4
rre,core_area_um2,65488.2
rre,die_area_um2,67850
rre,excepted_endpoints,8
rre,exceptions,8
rre,hold_slack_ns,0.008549
rre,max_delays_ns,0.87
rre,period_ns,0.87
rre,power_mw,237.293
rre,setup_slack_ns,0.025422
rre,synth_cells,160643
rre,timed_endpoints,163965
rre,wire_length_um,1.69493e+06
rre_eco,bench_segments_per_cycle,1.0005
rre_eco,cell_area_um2,30572.7
rre_eco,core_area_um2,65488.2
rre_eco,die_area_um2,67850
rre_eco,eco_touched_pct,0.683353
rre_eco,excepted_endpoints,8
rre_eco,exceptions,8
rre_eco,hold_slack_ns,0.008313
rre_eco,max_delays_ns,0.833
rre_eco,period_ns,0.833
rre_eco,power_mw,243.955
rre_eco,setup_slack_ns,6e-06
rre_eco,synth_cells,160643
rre_eco,timed_endpoints,163965
rre_eco,wire_length_um,1.69595e+06
