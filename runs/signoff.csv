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
rre_eco,bench_segments_per_cycle,1.0005
rre_eco,cell_area_um2,30484.5
rre_eco,core_area_um2,65488.2
rre_eco,die_area_um2,67850
rre_eco,eco_touched_pct,2.56565
rre_eco,excepted_endpoints,8
rre_eco,exceptions,8
rre_eco,hold_slack_ns,0.008856
rre_eco,max_delays_ns,0.833
rre_eco,period_ns,0.833
rre_eco,power_mw,243.13
rre_eco,setup_slack_ns,-0.015314
rre_eco,synth_cells,157535
rre_eco,timed_endpoints,162213
rre_eco,wire_length_um,1.78793e+06
