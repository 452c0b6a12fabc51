source flow/lib/session.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# The netlist update alone on release 1.2's routed database, before any ECO layout: the cells that
# the patch adds and removes and the nets whose pins change, from which the ECO's goals are set.
# Nothing is written back.
read_corners
read_db $::env(START_ODB)

set start_names {}
foreach inst [[block] getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        dict set start_names [$inst getName] [[$inst getMaster] getName]
    }
}
if {$::env(ECO_HOOKS) eq ""} {
    error "eco: the layout tool's hooks give no netlist update"
}
source $::env(ECO_HOOKS)
set changed [take_netlist $::env(ECO_NETLIST)]

set channel [open $::env(COUNT_FILE) w]
set added 0
foreach inst [[block] getInsts] {
    if {![string match FILLER_* [$inst getName]] && ![dict exists $start_names [$inst getName]]} {
        puts $channel "added [$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
set removed 0
dict for {name master} $start_names {
    if {[[block] findInst $name] eq "NULL"} {
        puts $channel "removed $name $master"
        incr removed
    }
}
puts $channel "count: $added cells added, $removed removed, $changed nets with other pins"
close $channel
puts "eco count: $added cells added, $removed removed, $changed nets with other pins"
