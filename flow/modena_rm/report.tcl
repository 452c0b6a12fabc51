set reports $place_dir/reports
file mkdir $reports
set summary [open $reports/summary.txt w]

# area
lassign [area_summary] cells cell_area macro_area core_area utilization
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.2f limit %.1f" $utilization $utilization_limit]

# setup at the slow corner and hold at both, by capture clock
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -data_pins]
    lassign [slack_summary $pins max] wns tns failing
    puts $summary "setup $name wns $wns tns $tns failing $failing"
    lassign [slack_summary $pins min] wns tns failing
    puts $summary "hold $name wns $wns tns $tns failing $failing"
}
lassign [slack_summary [all_outputs] max] wns tns failing
puts $summary "setup outputs wns $wns tns $tns failing $failing"
lassign [slack_summary [all_outputs] min] wns tns failing
puts $summary "hold outputs wns $wns tns $tns failing $failing"

# scan enable tree
lassign [buffer_tree $scan_enable_port] buffers depth widest leaves
puts $summary "scan_en buffers $buffers levels $depth largest_fanout $widest loads $leaves"
close $summary

report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/hold_fast.txt
report_checks -corner slow -path_delay min -group_path_count 5 -digits 3 > $reports/hold_slow.txt

# SRAM read and input paths
file delete $reports/sram_read.txt $reports/sram_read_paths.txt $reports/sram_input.txt $reports/sram_input_hold.txt
foreach inst [lsort -dictionary [lmap macro [macros] {$macro getName}]] {
    set cell [sta::find_instance $inst]
    report_checks -corner slow -path_delay max -from $cell -format end -digits 3 >> $reports/sram_read.txt
    report_checks -corner slow -path_delay max -from $cell -fields {slew cap fanout} -digits 3 \
        >> $reports/sram_read_paths.txt
    report_checks -corner slow -path_delay max -to $cell -format end -digits 3 >> $reports/sram_input.txt
    report_checks -corner fast -path_delay min -to $cell -format end -digits 3 >> $reports/sram_input_hold.txt
}

# long paths of the plan: key broadcast and fragment write across the reassembly band, and the link-context slot
set key_registers [cells_matching {*u_reassembly*key*}]
set fragment_banks [cells_matching {*u_reassembly*u_frag_ram*}]
set context_logic [cells_matching {*u_redundancy*}]
if {[llength $key_registers]} {
    report_checks -corner slow -path_delay max -from $key_registers -fields {slew cap fanout} -digits 3 \
        > $reports/key_broadcast.txt
}
if {[llength $fragment_banks]} {
    report_checks -corner slow -path_delay max -to $fragment_banks -group_path_count 3 -fields {slew cap fanout} \
        -digits 3 > $reports/fragment_write.txt
}
if {[llength $context_logic]} {
    report_checks -corner slow -path_delay max -from $context_logic -to $context_logic -fields {slew cap fanout} \
        -digits 3 > $reports/context_slot.txt
}
