source flow/lib/session.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

read_corners
read_db $::env(FINAL_DIR)/9_final.odb

# Metal1 to Metal5 are closed over the whole block, and the pins keep their shapes at the edge.
set lef_file $::env(HANDOFF_DIR)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file.raw

# written pin order, bus bits from the left index, the group headers skipped
set channel [open constraints/pin_order.txt]
set source [read $channel]
close $channel
set ports {}
foreach line [split $source "\n"] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq "" || [string index $line 0] eq "\["} {
        continue
    }
    if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
        lappend ports $line
        continue
    }
    set step [expr {$first > $last ? -1 : 1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$name\[$bit\]"
    }
}

# The writer lists the pins by name. They are put in the written order, and the obstruction on
# TopMetal1 is dropped, since that layer holds only the supply straps, which are the pins themselves.
set channel [open $lef_file.raw]
set text [read $channel]
close $channel
set head_end [string first "\n  PIN " $text]
set obs_start [string first "\n  OBS\n" $text]
set head [string range $text 0 $head_end]
set pin_text [string range $text [expr {$head_end + 1}] $obs_start]
set tail [string range $text [expr {$obs_start + 1}] end]
array set pin_block {}
foreach {block name} [regexp -all -inline {  PIN (\S+)\n.*?\n  END \1\n} $pin_text] {
    set pin_block($name) $block
}
set ordered {}
foreach name $ports {
    if {![info exists pin_block($name)]} {
        error "abstract: no pin $name in $lef_file.raw"
    }
    lappend ordered $pin_block($name)
    unset pin_block($name)
}
if {[array size pin_block]} {
    error "abstract: pins outside the written order: [array names pin_block]"
}
if {![regsub {    LAYER TopMetal1 ;\n     RECT [^\n]*;\n} $tail {} tail]} {
    error "abstract: no TopMetal1 obstruction found"
}
set channel [open $lef_file w]
puts -nonewline $channel "$head[join $ordered {}]$tail"
close $channel
file delete $lef_file.raw
puts "abstract: [llength $ordered] pins in the written order in $lef_file"
