# Bad case for the top's scan shift: the middle flop of chain 5 takes its
# own output as scan input, which cuts the chain in two

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Chain 5, walked back from its scan output through buffers and flops
set chain {}
set net [[$block findBTerm "scan_out\[5\]"] getNet]
while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        break
    }
    set scan_data [$driver findITerm SCD]
    if {$scan_data ne "NULL"} {
        lappend chain $driver
        set net [$scan_data getNet]
    } else {
        set net [[$driver findITerm A] getNet]
    }
}

set flop [lindex $chain [expr {[llength $chain] / 2}]]
[$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
puts "scan_broken_correlator: [$flop getName], flop [expr {[llength $chain] - [llength $chain] / 2}] of [llength $chain] on chain 5, feeds its own scan input"
write_verilog $::env(CASE_NETLIST)
