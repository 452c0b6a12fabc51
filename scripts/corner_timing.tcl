source flow/lib/session.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

set corner $::env(CORNER)
set timing_dir $::env(TIMING_DIR)
file mkdir $timing_dir

foreach file $liberty($corner) {
    read_liberty $file
}
read_db $::env(ODB_FILE)

# The port budgets take the register nearest the mean clock arrival as their reference, so the
# parasitics are read before the constraints. They are read again after them, because the timer
# keeps a net's reduced load from before a later set_load.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF_FILE)

# every endpoint's worst slack, as sign-off lists them
set table [open $timing_dir/slacks.tsv w]
foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        puts $table [join [list slack $delay [$end check_role] [format %.6f [get_property $end slack]] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    }
    puts $table [join [list worst $delay [format %.6f [worst_slack -$delay]]] \t]
}
close $table

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    > $timing_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    > $timing_dir/hold.rpt
