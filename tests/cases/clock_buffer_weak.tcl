read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# the core_clk tree buffer that drives the most tree buffers below it, by name on a tie
set chosen ""
set most 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set output [$inst findITerm X]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![string match *core_clk* [$net getName]]} {
        continue
    }
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$buffers > $most} {
        set most $buffers
        set chosen $inst
    }
}

set weakest [[ord::get_db] findMaster sg13g2_buf_1]
puts "[$chosen getName]: [[$chosen getMaster] getName] -> sg13g2_buf_1, driving $most tree buffers"
$chosen swapMaster $weakest
write_db $::env(OUT_FILE)
