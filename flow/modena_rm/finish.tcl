source flow/lib/session.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

set final_dir $::env(FINAL_DIR)
open_stage 8_1_eco $::env(ROUTE_DIR)

# fill
# Fill cells only. The kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 9_final $final_dir
write_verilog $final_dir/$design.v

# extracted timing, each corner on its own parasitics, read before and after the constraints
extract_corner_parasitics $final_dir/$design
read_corner_parasitics $final_dir/$design
set ::clock_tree_built 1
read_constraints
read_corner_parasitics $final_dir/$design
write_stage_reports $final_dir
check_antennas -report_file $final_dir/reports/antenna.txt
