source flow/lib/session.tcl
source flow/lib/parasitics.tcl
source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
read_corners
read_db $::env(FINAL_DIR)/9_final.odb
set sdc_file $::env(SDC_FILE)
set route_log $::env(ROUTE_DIR)/8_1_eco.log
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}

# the constraints, with the messages of reading them kept
set sdc_messages [with_output_to_variable messages {
    read_sdc $sdc_file
    source $::rc_settings
    set_routing_layers -signal $::signal_layers
}]
puts $messages
read_corner_parasitics $::env(FINAL_DIR)/$design

# misses listed in the pending file, by sign-off key
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[regexp "^$design:(\\S+)" $line -> item]} {
            lappend listed $item
        }
    }
    close $pending
}

set failures 0
proc result {ok key name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } elseif {[lsearch -exact $::listed $key] >= 0} {
        puts "OPEN $name: $detail (listed in signoff/pending as $::design:$key)"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# legal placement
set placement_error ""
if {[catch {check_placement} placement_error]} {
    result 0 placement placement $placement_error
} else {
    result 1 placement placement "legal"
}

# macros inside the core, fixed, and apart
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_macros {}
foreach macro $macros {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {!$inside || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad_macros [$macro getName]
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend bad_macros [$macro getName]
        }
    }
}
set bad_macros [lsort -unique $bad_macros]
result [expr {[llength $macros] == 10 && ![llength $bad_macros]}] macros macros \
    "[llength $macros] macros, [llength $bad_macros] outside the core, overlapping or not fixed [lrange $bad_macros 0 4]"

# every supply pin on a supply net
set unconnected {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {![llength $unconnected]}] grid supply \
    "[llength $unconnected] supply pins off their nets [lrange $unconnected 0 4]"

# every signal net with two or more pins routed
set unrouted {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
result [expr {![llength $unrouted]}] routing unrouted \
    "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"

# router violations after the last iteration, from the log of the last detailed route
set violations ""
set log [open $route_log]
foreach line [split [read $log] "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
}
close $log
if {$violations eq ""} {
    result 0 routing router_violations "no violation count in $route_log"
} else {
    result [expr {$violations == 0}] routing router_violations "$violations after the last iteration"
}

# constraints that match nothing
set unmatched {}
foreach line [split $messages "\n"] {
    if {[regexp {STA-\d+} $line] && [regexp {not found} $line]} {
        lappend unmatched [string trim $line]
    }
}
result [expr {![llength $unmatched]}] sdc unmatched_constraints \
    "[llength $unmatched] warnings [lrange $unmatched 0 2]"

# unconstrained endpoints
set setup_report [with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}]
set unconstrained ""
set endpoints {}
foreach line [split $report "\n"] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
        set unconstrained $count
    } elseif {$unconstrained ne "" && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        lappend endpoints $endpoint
    }
}
if {$unconstrained eq ""} {
    set unconstrained 0
}

# An input that drives nothing is listed as an endpoint too. Those are left to the unread-input
# list of the sign-off configuration.
# A synchronizer's first stage that takes another domain's reset as data has no clocked path, and
# is listed as well, but the set_max_delay on the reset port bounds it. Such an endpoint counts as
# constrained when the timer finds a constrained path to it.
set unread 0
set bounded 0
set reached {}
foreach endpoint $endpoints {
    set bterm [[block] findBTerm $endpoint]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
        incr unread
    } elseif {$bterm eq "NULL" && [llength [find_timing_paths -to [get_pins $endpoint] -path_delay max]]} {
        incr bounded
    } else {
        lappend reached $endpoint
    }
}
if {[llength $endpoints] != $unconstrained} {
    result 0 constrained unconstrained_endpoints "$unconstrained counted but [llength $endpoints] named"
} else {
    result [expr {![llength $reached]}] constrained unconstrained_endpoints \
        "[llength $reached] endpoints [lrange $reached 0 4], besides $unread inputs that drive nothing and $bounded endpoints bounded by a path delay"
}

# slack of every path group at both corners, with the extracted parasitics
foreach group [concat [lmap clock [get_clocks *] {get_name $clock}] asynchronous] {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set worst [find_timing_paths -path_group $group -corner $corner -path_delay $delay -group_path_count 1]
            if {![llength $worst]} {
                continue
            }
            set slack [get_property [lindex $worst 0] slack]
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            result [expr {$slack >= 0}] slack $check/$group/$corner [format "%.3f ns" $slack]
        }
    }
}

puts "$failures failures"
if {$failures} {
    exit 1
}
