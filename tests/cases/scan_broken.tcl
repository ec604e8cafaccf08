# Bad case for the scan shift: one flop takes its own output as scan input,
# which cuts the chain in two

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops [$inst getName]
    }
}
set flops [lsort $flops]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
puts "scan_broken: [$flop getName] feeds its own scan input"
write_verilog $::env(CASE_NETLIST)
