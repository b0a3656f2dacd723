name,figure,value
chest,bench_frame_cycles,23413
chest,bench_iteration_cycles,65
chest,cell_area_um2,10111.3
chest,core_area_um2,39507.7
chest,die_area_um2,41293.5
chest,excepted_endpoints,532
chest,exceptions,14
chest,hold_slack_ns,0.008052
chest,max_delays_ns,1
chest,period_ns,1
chest,power_mw,102.996
chest,setup_slack_ns,0.004654
chest,synth_cells,76226
chest,timed_endpoints,31152
chest,wire_length_um,489465
