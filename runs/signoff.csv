name,figure,value
cpr_slice,bench_cycles,6921
cpr_slice,bench_symbols_per_cycle,4
cpr_slice,bench_window_end_ns,6449.53
cpr_slice,bench_window_start_ns,3889.7
cpr_slice,cell_area_um2,15866.1
cpr_slice,core_area_um2,37257.9
cpr_slice,die_area_um2,38992.8
cpr_slice,excepted_endpoints,1336
cpr_slice,exceptions,17
cpr_slice,hold_slack_ns,0.004415
cpr_slice,max_delays_ns,10.9697
cpr_slice,period_ns,0.96969
cpr_slice,power_mw,82.2251
cpr_slice,setup_slack_ns,0.006148
cpr_slice,synth_cells,112421
cpr_slice,timed_endpoints,64680
cpr_slice,wire_length_um,544138
