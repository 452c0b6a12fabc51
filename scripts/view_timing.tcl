source flow/lib/session.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

set corner $::env(CORNER)
set instance u_block

# the block from its routed database and parasitics, or a parent that holds the block's view
if {[info exists ::env(VIEW_LIB)]} {
    read_liberty $::env(VIEW_LIB)
    foreach file $liberty($corner) {
        read_liberty $file
    }
    read_verilog $::env(PARENT_NETLIST)
    link_design $::env(PARENT_TOP)
} else {
    foreach file $liberty($corner) {
        read_liberty $file
    }
    read_db $::env(ODB_FILE)
    read_spef $::env(SPEF_FILE)
}
read_sdc $::env(PORT_SDC)

# the view carries the block's own derates, so a parent holds the instance at 1.0
if {[info exists ::env(VIEW_LIB)]} {
    foreach side {early late} {
        set_timing_derate -$side 1.0 -cell_delay [get_cells $instance]
    }
}

# each port's worst slack on both sides, from the inputs and to the outputs
set table [open $::env(PORTS_TSV) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach delay {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        }
        foreach end $ends {
            puts $table [join [list port $delay $direction $name [format %.6f [get_property $end slack]]] \t]
        }
    }
}
close $table
