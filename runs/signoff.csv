name,figure,value
barbizon,bench_rate_update_cycles,5357
barbizon,bench_rate_update_last_cycles,5357
barbizon,bench_rate_update_outside_cycles,10970
barbizon,bench_window_end_ns,3.92941e+06
barbizon,bench_window_start_ns,3.63541e+06
barbizon,cell_area_um2,1.35256e+06
barbizon,core_area_um2,3.29205e+06
barbizon,die_area_um2,6.45241e+06
barbizon,excepted_endpoints,294
barbizon,exceptions,15
barbizon,hold_slack_ns,0.048792
barbizon,max_delays_ns,7.35
barbizon,period_ns,7.35
barbizon,power_mw,30.5912
barbizon,setup_slack_ns,0.065008
barbizon,synth_cells,72358
barbizon,timed_endpoints,45864
barbizon,wire_length_um,5.19701e+06
