source flow/lib/session.tcl
source flow/lib/netlist.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(CHECK_THREADS)

# one corner per session, the fast one, where hold is tightest
foreach file $liberty(fast) {
    read_liberty $file
}
read_db $::env(ODB_FILE)
if {[info exists ::env(DAMAGE)]} {
    source $::env(DAMAGE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_settings
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set classes {
    shift_across  "scan shift across clock-gate branches"
    shift_within  "scan shift within one branch"
    shift_port    "scan shift from a scan input port"
    sram          "SRAM inputs"
    register      "functional register inputs (D)"
    gate_enable   "clock-gate enables"
    output        "output ports"
    other         "other pins"
}

set report [open $::env(REPORT_FILE) w]
proc say {line} {
    puts $line
    puts $::report $line
}
set failures 0
proc fail {line} {
    say "FAIL $line"
    incr ::failures
}

# The repair names its buffers hold<N>, whatever cell it picks, delay cells and plain buffers alike.
proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc passes_data {inst} {
    return [expr {[is_hold_buffer $inst] || [is_repeater $inst]
                  || [string match *dlygate* [[$inst getMaster] getName]]}]
}

# pins and output ports that a net reaches through buffers, inverters and delay cells
proc endpoints_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[passes_data $inst]} {
                lappend pending [[repeater_output $inst] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# the pin or input port that drives a net, looking back through the same cells, and the hold
# buffers passed on the way
proc source_above {net} {
    set held 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $bterm $held]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![passes_data $inst]} {
            return [list $driver $held]
        }
        incr held [is_hold_buffer $inst]
        set net [[repeater_input $inst] getNet]
    }
    return [list "" $held]
}

# gate names with their indices taken out, so that like gates are counted together
proc branch_kind {branch} {
    set branch [string map {\\ ""} $branch]
    regsub -all {\[[0-9]+\]} $branch {[*]} kind
    regsub -all {_[0-9]+(\.|$)} $kind {_*\1} kind
    return $kind
}

# names as the timer gives them, without the database's escapes
proc endpoint_name {term} {
    if {[string match *dbBTerm* $term]} {
        set name [$term getName]
    } else {
        set name [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    return [string map {\\ ""} $name]
}

# class of an endpoint, and for a shift endpoint the launching register
proc classify {term} {
    if {[string match *dbBTerm* $term]} {
        return [list output ""]
    }
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return [list sram ""]
    }
    if {[is_clock_gate $inst]} {
        return [list gate_enable ""]
    }
    if {![is_register $inst]} {
        return [list other ""]
    }
    if {$pin eq "D"} {
        return [list register ""]
    }
    if {$pin ne "SCD"} {
        return [list other ""]
    }
    set source [lindex [source_above [$term getNet]] 0]
    if {$source eq "" || [string match *dbBTerm* $source]} {
        return [list shift_port ""]
    }
    set launch [$source getInst]
    if {![is_register $launch]} {
        return [list other ""]
    }
    if {[clock_branch $launch] eq [clock_branch $inst]} {
        return [list shift_within $launch]
    }
    return [list shift_across $launch]
}

# hold buffers, and the earlier stage's list to tell the new ones
set buffers {}
foreach inst [[block] getInsts] {
    if {[is_hold_buffer $inst]} {
        lappend buffers $inst
    }
}
set earlier {}
if {[info exists ::env(BASE_FILE)] && $::env(BASE_FILE) ne ""} {
    set channel [open $::env(BASE_FILE)]
    foreach name [split [string trim [read $channel]] \n] {
        set known($name) 1
    }
    close $channel
    set earlier $::env(BASE_FILE)
}
if {[info exists ::env(NAMES_FILE)]} {
    set channel [open $::env(NAMES_FILE) w]
    foreach inst $buffers {
        puts $channel [$inst getName]
    }
    close $channel
}

say "database $::env(ODB_FILE)"
say "parasitics $parasitics"
say "corner fast"
if {![llength $buffers]} {
    fail "no hold buffer (no cell named hold<N>) in $::env(ODB_FILE)"
    close $report
    exit 1
}

# endpoints of every buffer
foreach {class title} $classes {
    set count($class,buffers) 0
    set count($class,new) 0
    set count($class,chains) 0
    set endpoints($class) {}
}
set mixed 0
set unserved 0
foreach inst $buffers {
    set served [endpoints_below [[repeater_output $inst] getNet]]
    if {![llength $served]} {
        incr unserved
        continue
    }
    set votes {}
    foreach term $served {
        set name [endpoint_name $term]
        if {![info exists class_of($name)]} {
            lassign [classify $term] class_of($name) launch_of($name)
            set term_of($name) $term
            lappend endpoints($class_of($name)) $name
        }
        dict incr votes $class_of($name)
    }
    if {[dict size $votes] > 1} {
        incr mixed
    }
    set class [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    incr count($class,buffers)
    if {$earlier ne "" && ![info exists known([$inst getName])]} {
        incr count($class,new)
    }
    set driver [net_driver [[repeater_input $inst] getNet]]
    if {$driver eq "" || ![is_hold_buffer [$driver getInst]]} {
        incr count($class,chains)
    }
}
if {$unserved} {
    fail "$unserved hold buffers drive no endpoint"
}

# skew at every endpoint and every scan link, from its worst hold path
proc mean_and_worst {values} {
    if {![llength $values]} {
        return [list - -]
    }
    set total [tcl::mathop::+ {*}$values]
    return [list [format %.3f [expr {$total / [llength $values]}]] \
                 [format %.3f [tcl::mathfunc::max {*}$values]]]
}

set links {}
set port_links 0
foreach inst [[block] getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    lassign [source_above [$scan_in getNet]] source held
    if {$source eq "" || [string match *dbBTerm* $source]} {
        incr port_links
        continue
    }
    set launch [$source getInst]
    lassign [center $launch] launch_x launch_y
    lassign [center $inst] capture_x capture_y
    set kind [expr {[clock_branch $launch] eq [clock_branch $inst] ? "within" : "across"}]
    set name [endpoint_name $scan_in]
    lappend links [list $kind $held [expr {abs($capture_x - $launch_x) + abs($capture_y - $launch_y)}] $name]
    set term_of($name) $scan_in
}

set timed_pins {}
foreach name [array names term_of] {
    set term $term_of($name)
    if {[string match *dbBTerm* $term]} {
        lappend timed_pins [get_ports [$term getName]]
    } else {
        lappend timed_pins [sta::db_to_sta_pin $term]
    }
}

# Nominal skew is taken midway between early and late arrival, which takes the derates out. The
# check's skew is what the hold check sees: late capture, early launch, less the pessimism of the
# clock path that both share.
proc clock_arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} {
        return ""
    }
    return [list $early $late]
}

set untimed 0
foreach end [find_timing_paths -path_delay min -to $timed_pins -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 1e6] {
    set name [get_full_name [get_property $end endpoint]]
    # paths from input ports and macros have no register clock to compare
    set start [sta::sta_to_db_inst [[get_property $end startpoint] instance]]
    if {$start eq "NULL" || [$start findITerm CLK] eq "NULL"} {
        continue
    }
    set capture [clock_arrivals [[$end target_clk_path] pin]]
    set launch [clock_arrivals [sta::db_to_sta_pin [$start findITerm CLK]]]
    if {$capture eq "" || $launch eq ""} {
        incr untimed
        continue
    }
    lassign $capture capture_early capture_late
    lassign $launch launch_early launch_late
    set nominal($name) [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
    # the timer gives the pessimism's credit as a negative number
    set checked($name) [expr {([$end target_clk_arrival] + [$end check_crpr]) * 1e9 - $launch_early}]
}
if {$untimed} {
    fail "$untimed endpoints without a clock arrival at one end (no propagated clock tree?)"
}

proc skews {names} {
    set nominal_skews {}
    set check_skews {}
    foreach name $names {
        if {[info exists ::nominal($name)]} {
            lappend nominal_skews $::nominal($name)
            lappend check_skews $::checked($name)
        }
    }
    return [concat [mean_and_worst $nominal_skews] [mean_and_worst $check_skews]]
}

# class table
set total_buffers 0
set total_endpoints 0
set delay_cells 0
foreach inst [[block] getInsts] {
    if {[string match *dlygate* [[$inst getMaster] getName]] && ![is_hold_buffer $inst]} {
        incr delay_cells
    }
}
set buffer_area 0.0
foreach inst $buffers {
    set master [$inst getMaster]
    set buffer_area [expr {$buffer_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
lassign [area_summary] cells cell_area
say ""
say [format "cells %d, cell area %.0f um2, hold buffer area %.0f um2" $cells $cell_area $buffer_area]
say "hold buffers [llength $buffers], buffers serving endpoints of two classes $mixed"
say "delay cells under other names $delay_cells"
if {$earlier ne ""} {
    say "new: buffers not named in $earlier"
}
say [format "%-13s %8s %6s %7s %9s %7s %7s %7s %7s" class buffers new chains endpoints \
         skew skew_max check check_max]
foreach {class title} $classes {
    set new [expr {$earlier eq "" ? "-" : $count($class,new)}]
    say [format "%-13s %8d %6s %7d %9d %7s %7s %7s %7s" $class $count($class,buffers) $new $count($class,chains) \
             [llength $endpoints($class)] {*}[skews $endpoints($class)]]
    incr total_buffers $count($class,buffers)
    incr total_endpoints [llength $endpoints($class)]
}
say [format "%-13s %8d %6s %7s %9d" total $total_buffers "" "" $total_endpoints]
if {$total_buffers + $unserved != [llength $buffers]} {
    fail "the classes hold $total_buffers of [llength $buffers] buffers"
}
say ""
foreach {class title} $classes {
    say [format "%-13s %s" $class $title]
}
say "skew: capture minus launch clock arrival in ns, nominal, mean and largest over the class's endpoints"
say "check: the same as the hold check sees it, late capture minus early launch less the shared path's pessimism"

# shift endpoints across branches, by the kind of gate at each end
set pairs {}
foreach name $endpoints(shift_across) {
    set pair "[branch_kind [clock_branch $launch_of($name)]] -> [branch_kind [clock_branch [$term_of($name) getInst]]]"
    dict incr pairs $pair
}
say ""
say "shift endpoints across branches by launch and capture branch, most frequent first"
foreach {pair number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 19] {
    say [format "%6d %s" $number $pair]
}

# other endpoints by cell and pin
set kinds {}
foreach name $endpoints(other) {
    set term $term_of($name)
    dict incr kinds "[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]"
}
if {[dict size $kinds]} {
    say ""
    say "other endpoints by cell and pin"
    foreach {kind number} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
        say [format "%6d %s" $number $kind]
    }
}

# every link of the chains, hold buffers or not
if {![llength $links]} {
    fail "no scan link between registers"
}
say ""
say "scan links $port_links from ports, [llength $links] between registers"
say [format "%-7s %7s %10s %8s %7s %7s %7s %7s" link links with_hold wire_mm skew skew_max check check_max]
foreach kind {across within} {
    set number 0
    set held 0
    set wire 0
    set names {}
    foreach link $links {
        lassign $link link_kind link_held length name
        if {$link_kind eq $kind} {
            incr number
            incr held [expr {$link_held > 0}]
            incr wire $length
            lappend names $name
        }
    }
    say [format "%-7s %7d %10d %8.1f %7s %7s %7s %7s" $kind $number $held [expr {[microns $wire] / 1000.0}] \
             {*}[skews $names]]
}

close $report
if {$failures} {
    puts "hold classes: $failures failures"
    exit 1
}
puts "hold classes written to $::env(REPORT_FILE)"
