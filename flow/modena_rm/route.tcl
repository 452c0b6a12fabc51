source flow/lib/session.tcl
source flow/lib/report.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

set route_dir $::env(ROUTE_DIR)
open_stage 7_groute $route_dir
set ::clock_tree_built 1
read_constraints

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
    -output_drc $route_dir/reports/drc.rpt -verbose 1

check_antennas -report_file $route_dir/reports/antenna.txt
estimate_parasitics -global_routing
write_stage_reports $route_dir
save_stage 8_droute $route_dir
