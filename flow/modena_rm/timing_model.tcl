source flow/lib/session.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# One corner is loaded a session. With several loaded, a model took another corner's delays.
set corner $::env(CORNER)
foreach file $liberty($corner) {
    read_liberty $file
}
read_db $::env(FINAL_DIR)/9_final.odb
read_spef $::env(FINAL_DIR)/${design}_$corner.spef

# The constraints have no driving cell on the inputs, so that the chip's own drivers apply.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
# clock-to-output arcs come out without the derates, which scripts/derate_view.py applies after
write_timing_model -library_name ${design}_$corner $::env(MODEL_FILE)
