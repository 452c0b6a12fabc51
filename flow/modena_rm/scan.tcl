source flow/lib/session.tcl
source flow/lib/scan.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

open_stage 1_floorplan

set swapped [swap_scan_flops $scan_flops $scan_enable_port]
puts "scan flops: $swapped"
global_connect

save_stage 2_scan
