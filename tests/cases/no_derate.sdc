create_clock -name core_clk -period 8.928 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]
