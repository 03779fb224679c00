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
