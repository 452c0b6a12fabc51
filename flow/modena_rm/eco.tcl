source flow/lib/session.tcl
source flow/lib/report.tcl
source flow/lib/parasitics.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

set route_dir $::env(ROUTE_DIR)
open_stage 8_droute $route_dir

# timing on the detailed routes, each corner on its own parasitics
# The port budgets take the register nearest the mean clock arrival, so the constraints are read
# again once the parasitics are in, and the parasitics after them for the loads that they set.
extract_corner_parasitics $route_dir/8_droute
read_corner_parasitics $route_dir/8_droute
set ::clock_tree_built 1
read_constraints
read_corner_parasitics $route_dir/8_droute
write_stage_reports $route_dir/eco_before

# terminals and cell places before the repair
proc net_terminals {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terminals [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
    }
    foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getName]
    }
    return [lsort $terminals]
}

array set before {}
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        set before([$net getName]) [net_terminals $net]
    }
}

# Each corner now has the parasitics that sign-off times it with. On the routed layout of run E no
# endpoint within 0.5 ns of the worst read better here than at sign-off, and the extraction alone
# read at most 0.011 ns better. Setup is repaired to 0.15 ns even so, because routing the changed
# nets again took up to 0.054 ns from the worst path of release 1.4's layouts (a clock gate's
# enable in the reassembly), and a margin of 0.05 ns left the flow's final setup anywhere from
# +0.008 to +0.230 ns. Register hold at the fast corner read at most 0.012 ns better, which the
# 0.02 ns hold margin covers. The cells that both repairs add are legalized beside the routed ones.
global_route -start_incremental

# Capacitance and slew are repaired on the extracted routes too, since the estimate before routing
# left one inverter at 303.5 fF against the 300 fF limit, as sign-off reads it. The 5% margin
# covers that difference.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.02
detailed_placement

# A net whose terminals changed or moved loses its wires, so that the router draws it again.
set rerouted 0
foreach net [[block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_terminals $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
    -output_drc $route_dir/reports/drc_eco.rpt -verbose 1

check_antennas -report_file $route_dir/reports/antenna_eco.txt
estimate_parasitics -global_routing
save_stage 8_1_eco $route_dir
