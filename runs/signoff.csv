name,figure,value
barbizon,bench_rate_update_cycles,5357
barbizon,bench_rate_update_last_cycles,5357
barbizon,bench_rate_update_outside_cycles,10970
barbizon,bench_window_end_ns,3.92941e+06
barbizon,bench_window_start_ns,3.63541e+06
barbizon,cell_area_um2,1.23984e+06
barbizon,core_area_um2,3.29205e+06
barbizon,die_area_um2,6.45241e+06
barbizon,excepted_endpoints,474
barbizon,exceptions,15
barbizon,hold_slack_ns,0.02567
barbizon,max_delays_ns,7.35
barbizon,period_ns,7.35
barbizon,power_mw,29.1492
barbizon,setup_slack_ns,0.031931
barbizon,synth_cells,69141
barbizon,timed_endpoints,40735
barbizon,wire_length_um,4.79956e+06
