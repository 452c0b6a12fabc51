source flow/lib/session.tcl
source flow/lib/report.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

set route_dir $::env(ROUTE_DIR)
file mkdir $route_dir/reports
open_stage 6_cts $::env(CTS_DIR)
set ::clock_tree_built 1
read_constraints

# layer capacity
# Metal2 holds the cells' pin access and the SRAM pins, so global routing leaves most of it to the
# detailed router. Metal4 and Metal5 keep most of their tracks, since Metal5 is the only signal
# layer over the macros and the grid already takes a fifth of it there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $route_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_reports $route_dir/groute_before_repair

# repair on global routes
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# antennas
# Port nets are held out of the diode repair, because a diode adds its capacitance and wire to the
# pin's load (core_clk took one at the end of its 370 um of wire between two macros). The detailed
# router bridges such a net instead. Input nets, which the clock stage already holds, stay held.
set port_nets {}
foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend port_nets $net
    }
}
repair_antennas sg13g2_antennanp -ratio_margin 10
foreach net $port_nets {
    $net setDoNotTouch 0
}
detailed_placement
check_placement
check_antennas -report_file $route_dir/reports/antenna_groute.txt

estimate_parasitics -global_routing
write_stage_reports $route_dir
save_stage 7_groute $route_dir
