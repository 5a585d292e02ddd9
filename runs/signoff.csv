name,figure,value
mimas_wdf,bench_cycles,26855
mimas_wdf,bench_drain_beats_per_cycle,0.9995
mimas_wdf,bench_fill_beats_per_cycle,1
mimas_wdf,bench_longest_first_read_cycles,3327
mimas_wdf,bench_window_end_ns,13208.8
mimas_wdf,bench_window_start_ns,2552.8
mimas_wdf,cell_area_um2,20894.5
mimas_wdf,core_area_um2,60992.5
mimas_wdf,die_area_um2,65353.9
mimas_wdf,excepted_endpoints,5298
mimas_wdf,exceptions,19
mimas_wdf,hold_slack_ns,0.004041
mimas_wdf,max_delays_ns,14.8888
mimas_wdf,period_ns,0.8888
mimas_wdf,power_mw,91.3529
mimas_wdf,setup_slack_ns,0.009621
mimas_wdf,synth_cells,99780
mimas_wdf,timed_endpoints,320623
mimas_wdf,wire_length_um,1.24934e+06
