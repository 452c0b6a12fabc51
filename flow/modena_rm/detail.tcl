source flow/lib/session.tcl
source flow/lib/macros.tcl
source flow/lib/report.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

open_stage 4_stitch

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl

save_stage 5_detail
