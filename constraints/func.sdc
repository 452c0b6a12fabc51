# clocks
create_clock -name core_clk -period 8.928 [get_ports core_clk]
create_clock -name net_clk -period 8.0 [get_ports net_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]

set_clock_uncertainty -setup 0.268 [get_clocks core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks net_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan is off, so every scan mux selects functional data, clock gates follow their enables and the reset synchronizers drive the resets
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# network clock: receive streams A and B
set net_reference [at_mean_arrival net_clk]
set receive_inputs [get_ports -filter "direction == input" {rxa_* rxb_*}]
set receive_outputs [get_ports -filter "direction == output" {rxa_* rxb_*}]
set_input_delay {*}$net_reference -max 3.6 $receive_inputs
set_input_delay {*}$net_reference -min 0.0 $receive_inputs
set_output_delay {*}$net_reference -max 3.6 $receive_outputs
set_output_delay {*}$net_reference -min 0.0 $receive_outputs

# core clock: host read request and reply
set core_reference [at_mean_arrival core_clk]
set read_inputs [get_ports -filter "direction == input" rd_*]
set read_outputs [get_ports -filter "direction == output" rd_*]
set_input_delay {*}$core_reference -max 3.6 $read_inputs
set_input_delay {*}$core_reference -min 0.0 $read_inputs
set_output_delay {*}$core_reference -max 4.0 $read_outputs
set_output_delay {*}$core_reference -min 0.0 $read_outputs

# core clock: microsecond time base
set_input_delay {*}$core_reference -max 3.6 [get_ports time_us*]
set_input_delay {*}$core_reference -min 0.0 [get_ports time_us*]

# host clock: register port
set host_reference [at_mean_arrival host_clk]
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$host_reference -max 10.0 $register_inputs
set_input_delay {*}$host_reference -min 0.0 $register_inputs
set_output_delay {*}$host_reference -max 10.0 $register_outputs
set_output_delay {*}$host_reference -min 0.0 $register_outputs

# scan chains on their own clocks: 0 to 7 core, 8 network, 9 host
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_reference -max 3.6 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 3.6 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$net_reference -max 3.6 [get_ports {scan_in[8]}]
set_input_delay {*}$net_reference -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$net_reference -max 3.6 [get_ports {scan_out[8]}]
set_output_delay {*}$net_reference -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$host_reference -max 3.6 [get_ports {scan_in[9]}]
set_input_delay {*}$host_reference -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$host_reference -max 3.6 [get_ports {scan_out[9]}]
set_output_delay {*}$host_reference -min 0.0 [get_ports {scan_out[9]}]

# asynchronous resets
foreach {reset bound} {core_rst_n 8.928 net_rst_n 8.0 host_rst_n 20.0} {
    # each reset port reaches only its synchronizers: their clears in its own domain, and the first stage's data input
    # on the other clock of each front end. Its delay is bounded by its own clock period.
    set_max_delay -ignore_clock_latency $bound -from [get_ports $reset]
    # the synchronizer takes the deassertion at any phase, so no hold check applies
    set_false_path -hold -from [get_ports $reset]
}

# clock domain crossings
foreach {launch capture bound} {net_clk core_clk 8.0 core_clk net_clk 8.0 host_clk core_clk 20.0 core_clk host_clk 20.0} {
    # network crossings are Gray-coded pointers, bounded by one network period so that a single bit changes at a time.
    # register port crossings carry data that the handshake holds stable, bounded by one host period.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
    # the two clocks have no phase relation, so no hold check applies
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
