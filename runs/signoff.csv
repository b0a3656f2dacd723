name,figure,value
chest,bench_frame_cycles,23413
chest,bench_iteration_cycles,65
chest,cell_area_um2,10189.6
chest,core_area_um2,39507.7
chest,die_area_um2,41293.5
chest,excepted_endpoints,532
chest,exceptions,14
chest,hold_slack_ns,0.008099
chest,max_delays_ns,1
chest,period_ns,1
chest,power_mw,105.174
chest,setup_slack_ns,0.006928
chest,synth_cells,76226
chest,timed_endpoints,31152
chest,wire_length_um,486513
chest-b,bench_frame_cycles,23413
chest-b,bench_iteration_cycles,65
chest-b,cell_area_um2,10214.2
chest-b,core_area_um2,37460.7
chest-b,die_area_um2,39211.5
chest-b,excepted_endpoints,532
chest-b,exceptions,14
chest-b,hold_slack_ns,0.008363
chest-b,max_delays_ns,1
chest-b,period_ns,1
chest-b,power_mw,105.519
chest-b,setup_slack_ns,0.005781
chest-b,synth_cells,76226
chest-b,timed_endpoints,31152
chest-b,wire_length_um,514181
chest-b-eco1,bench_frame_cycles,23413
chest-b-eco1,bench_iteration_cycles,65
chest-b-eco1,cell_area_um2,10216.7
chest-b-eco1,core_area_um2,37460.7
chest-b-eco1,die_area_um2,39211.5
chest-b-eco1,excepted_endpoints,532
chest-b-eco1,exceptions,14
chest-b-eco1,hold_slack_ns,0.008425
chest-b-eco1,max_delays_ns,1
chest-b-eco1,period_ns,1
chest-b-eco1,power_mw,105.52
chest-b-eco1,setup_slack_ns,0.005928
chest-b-eco1,synth_cells,76262
chest-b-eco1,timed_endpoints,31152
chest-b-eco1,wire_length_um,515342
chest-eco1,bench_frame_cycles,23413
chest-eco1,bench_iteration_cycles,65
chest-eco1,cell_area_um2,10192
chest-eco1,core_area_um2,39507.7
chest-eco1,die_area_um2,41293.5
chest-eco1,excepted_endpoints,532
chest-eco1,exceptions,14
chest-eco1,hold_slack_ns,0.008101
chest-eco1,max_delays_ns,1
chest-eco1,period_ns,1
chest-eco1,power_mw,105.174
chest-eco1,setup_slack_ns,0.00683
chest-eco1,synth_cells,76262
chest-eco1,timed_endpoints,31152
chest-eco1,wire_length_um,486960
