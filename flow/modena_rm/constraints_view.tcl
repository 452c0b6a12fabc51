source flow/lib/session.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

foreach file $liberty(slow) {
    read_liberty $file
}
read_db $::env(FINAL_DIR)/9_final.odb
read_spef $::env(FINAL_DIR)/$design.spef

# The port budgets count from the clock arrival at the registers, so they are written out as the
# numbers that the routed tree gives.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(HANDOFF_DIR)/${design}_$::env(MODE).sdc
