name,figure,value
modena_rm,bench_context_rmw_cycles,4
modena_rm,bench_fragment_words_per_cycle,0.494
modena_rm,bench_port_read_cycles,6
modena_rm,bench_rx_bytes_per_cycle,8.012
modena_rm,bench_window_end_ns,194391
modena_rm,bench_window_start_ns,15831
modena_rm,cell_area_um2,2.10693e+06
modena_rm,core_area_um2,6.92556e+06
modena_rm,die_area_um2,6.99338e+06
modena_rm,excepted_endpoints,6824
modena_rm,exceptions,10
modena_rm,hold_slack_ns,0.091252
modena_rm,max_delays_ns,76.928
modena_rm,period_ns,8.928
modena_rm,power_mw,41.2711
modena_rm,setup_slack_ns,0.286907
modena_rm,synth_cells,70297
modena_rm,timed_endpoints,95158
modena_rm,wire_length_um,8.36933e+06
modena_rm_eco,bench_context_rmw_cycles,4
modena_rm_eco,bench_fragment_words_per_cycle,0.56
modena_rm_eco,bench_port_read_cycles,6
modena_rm_eco,bench_rx_bytes_per_cycle,7.994
modena_rm_eco,bench_window_end_ns,198784
modena_rm_eco,bench_window_start_ns,20224
modena_rm_eco,cell_area_um2,2.09608e+06
modena_rm_eco,core_area_um2,6.92556e+06
modena_rm_eco,die_area_um2,6.99338e+06
modena_rm_eco,excepted_endpoints,6850
modena_rm_eco,exceptions,10
modena_rm_eco,hold_slack_ns,0.077099
modena_rm_eco,max_delays_ns,76.928
modena_rm_eco,period_ns,8.928
modena_rm_eco,power_mw,41.0534
modena_rm_eco,setup_slack_ns,0.190771
modena_rm_eco,synth_cells,70246
modena_rm_eco,timed_endpoints,95108
modena_rm_eco,wire_length_um,8.41438e+06
