source flow/lib/session.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(CHECK_THREADS)

# Every sink of a clock, registers and SRAMs alike, must arrive within this window. Sign-off lets a
# port register of a block with macros lie up to 0.5 ns from its clock's mean arrival, and a spread
# of 0.5 ns keeps every sink within that distance wherever the mean falls.
set skew_limit 0.5

set corner $::env(CORNER)
foreach file $liberty($corner) {
    read_liberty $file
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# the tree's own delays, without the on-chip variation that sign-off adds
unset_timing_derate

# misses listed in the pending file, by key clock_skew.CLOCK.CORNER
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
    set pending_file $::env(PENDING_FILE)
}
set listed {}
if {[file exists $pending_file]} {
    set pending [open $pending_file]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^clock_skew\.(\S+)} $line -> item]} {
            lappend listed $item
        }
    }
    close $pending
}

proc summary {latencies} {
    set sorted [lsort -real $latencies]
    set total 0.0
    foreach latency $sorted {
        set total [expr {$total + $latency}]
    }
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    return [list [llength $sorted] $low [expr {$total / [llength $sorted]}] $high [expr {$high - $low}]]
}

proc row {clock kind figures} {
    lassign $figures count low mean high spread
    puts [format "%-9s %-5s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $clock $::corner $kind $count $low $mean $high $spread]
}

puts [format "%-9s %-5s %-10s %6s %7s %7s %7s %7s" clock corner sinks count min mean max spread]
set failures 0
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set latencies(register) {}
    set latencies(sram) {}
    # a two-port SRAM is listed under both of its clocks, so each pin is taken only under its own
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[lsearch -exact [get_property [get_property $pin clocks] name] $name] < 0} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
        lappend latencies($kind) [get_property $pin arrival_max_rise]
    }
    if {![llength $latencies(register)]} {
        puts "FAIL $name reaches no register"
        incr failures
        continue
    }

    set all [concat $latencies(register) $latencies(sram)]
    row $name registers [summary $latencies(register)]
    if {[llength $latencies(sram)]} {
        row $name srams [summary $latencies(sram)]
    }
    row $name all [summary $all]

    set spread [lindex [summary $all] end]
    set is_listed [expr {[lsearch -exact $listed $name.$corner] >= 0}]
    if {$spread > $skew_limit && $is_listed} {
        puts [format "OPEN %s at %s: sinks spread over %.3f ns, more than %.3f (listed in signoff/pending)" \
                  $name $corner $spread $skew_limit]
    } elseif {$spread > $skew_limit} {
        puts [format "FAIL %s at %s: sinks spread over %.3f ns, more than %.3f" $name $corner $spread $skew_limit]
        incr failures
    } elseif {$is_listed} {
        puts [format "FAIL %s at %s: spread %.3f ns is within %.3f, but listed in signoff/pending: remove the row" \
                  $name $corner $spread $skew_limit]
        incr failures
    }
}

if {$failures} {
    puts "clock skew check failed at $corner"
    exit 1
}
puts [format "clock skew within %.3f ns on every clock at %s, or listed" $skew_limit $corner]
