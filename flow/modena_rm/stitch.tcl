source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/netlist.tcl
source flow/lib/constants.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

open_stage 3_global

set plan [plan_scan_chains $scan_chains $synchronizer_first_stages $scan_branch_tile]
set index 0
foreach chain $plan {
    connect_scan_chain $index [lindex $chain 1]
    incr index
}
write_scan_chains $place_dir/scan_chains.txt $plan

set enable [port_net $scan_enable_port]
$enable setDoNotTouch 0
set tree [build_fanout_tree $enable sg13g2_buf_1 sg13g2_buf_4 8 scan_enable_tree]
puts "scan_en tree buffers: $tree"

foreach net [tie_nets] {
    $net setDoNotTouch 0
}
puts "tie cells added: [split_tie_nets 8]"
global_connect

save_stage 4_stitch
