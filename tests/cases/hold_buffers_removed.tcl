# every hold buffer taken out, and its loads and ports put back on the net that fed it
set removed {}
foreach inst [[block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend removed $inst
    }
}
foreach inst $removed {
    set input [[repeater_input $inst] getNet]
    set output [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbNet_destroy $output
}
puts "hold buffers removed: [llength $removed]"
