# clocks at the block's ports
create_clock -name core_clk -period 8.928 [get_ports core_clk]
create_clock -name net_clk -period 8.0 [get_ports net_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports {scan_en scan_mode}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Each interface is on its own clock, with its budget counted from the clock port. The resets are
# left out, because the block bounds them by a delay from the port and takes no hold check.
foreach {clock pattern} {net_clk {rxa_* rxb_*} core_clk {rd_* time_us*} host_clk reg_*} {
    set inputs [get_ports -filter "direction == input" $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    set_input_delay -clock $clock 0.0 $inputs
    set_output_delay -clock $clock 0.0 $outputs
}

# scan chains 0 to 7 on the core clock, 8 on the network clock and 9 on the host clock
foreach {clock first last} {core_clk 0 7 net_clk 8 8 host_clk 9 9} {
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay -clock $clock 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay -clock $clock 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# Paths between the clocks stay timed, with no exception, because the view keeps the register
# port's data arcs on the capturing core clock and leaves the crossing bounds to the parent.
