name,figure,value
modena_rm,bench_context_rmw_cycles,4
modena_rm,bench_fragment_words_per_cycle,0.56
modena_rm,bench_port_read_cycles,6
modena_rm,bench_rx_bytes_per_cycle,7.994
modena_rm,bench_window_end_ns,198784
modena_rm,bench_window_start_ns,20224
modena_rm,cell_area_um2,2.0852e+06
modena_rm,core_area_um2,6.92556e+06
modena_rm,die_area_um2,6.99338e+06
modena_rm,excepted_endpoints,6726
modena_rm,exceptions,10
modena_rm,hold_slack_ns,0.083178
modena_rm,max_delays_ns,76.928
modena_rm,period_ns,8.928
modena_rm,power_mw,76.9829
modena_rm,setup_slack_ns,0.161037
modena_rm,synth_cells,70066
modena_rm,timed_endpoints,94760
modena_rm,wire_length_um,8.34537e+06
