set top $::env(DESIGN)
set out $::env(OUT_DIR)
set setup $::env(SETUP_DIR)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    return $entries
}

set_thread_count $::env(SYNTH_THREADS)

# slow corner, macros last so that the cells set the units
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty {*}[read_list $setup/sram_lib_slow.list]

# without the LEF views the wire load model doubles the estimate of a block this size
read_lef $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef
read_lef {*}[read_list $setup/sram_lef.list]

# cells left out
# scan flops are swapped in by the layout after the floorplan
lappend dont_use sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
# clock gates come only from rm_clock_gate, which instantiates sg13g2_slgcp_1
lappend dont_use sg13g2_lgcp_1
# the block has no latches, and lockup latches belong to scan stitching
lappend dont_use sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
# delay cells are for hold repair in the layout, next to the SRAM inputs
lappend dont_use sg13g2_dlygate4sd*
# no three-state nets inside the block
lappend dont_use sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
set_dont_use $dont_use

# registers stay as written so the RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs {core_rst_n net_rst_n host_rst_n}

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# an instantiated gate whose enable is constant would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
report_results > $out/$top.results.txt
report_cell_usage -flat > $out/$top.usage.txt
report_estimate > $out/$top.estimate.txt
report_checks -path_count 20 > $out/$top.paths.txt

# counts for sizing RM_CONTEXTS
set all_cells [get_cells *]
set buffers [get_cells -filter "is_buffer == true" *]
set ties [get_cells -filter "ref_name =~ sg13g2_tie*" *]
set macros [get_cells -filter "is_macro == true" *]
set flops [get_cells -filter "ref_name =~ sg13g2_dfr*" *]
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

set cell_area 0.0
set macro_area 0.0
foreach cell $all_cells {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}

set report [open $out/$top.cells.txt w]
puts $report "total_cells [expr {[llength $all_cells] - [llength $macros]}]"
puts $report "logic_cells [expr {[llength $all_cells] - [llength $macros] - [llength $buffers] - [llength $ties]}]"
puts $report "buffers [llength $buffers]"
puts $report "ties [llength $ties]"
puts $report "flops [llength $flops]"
puts $report "clock_gates [llength $gates]"
puts $report "macros [llength $macros]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
close $report
