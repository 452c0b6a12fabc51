source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/netlist.tcl
source flow/lib/constants.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

open_stage 2_scan

# The repairs inside timing-driven placement chained scan_en through 58 buffer levels. The net is
# kept out of them, and the stitch stage builds its tree by location.
[port_net $scan_enable_port] setDoNotTouch 1

# Tie nets are split by place in the stitch stage, a tie for every 8 loads. The timed repairs would
# build inverter trees behind them instead, and one tie for every SRAM test input.
foreach net [tie_nets] {
    $net setDoNotTouch 1
}

global_placement -timing_driven -density $place_density

save_stage 3_global
