# The chamber mask ECO's net plan estimate must flag a slow pin, pass a
# fast one, and refuse a cell that its Liberty tables lack; liberty_tables.py
# must refuse a table whose size does not match its index.
# Usage: tclsh tests/cases/eco_plan_estimate.tcl TABLES.tcl
# where TABLES.tcl is liberty_tables.py's output for the slow library.
source eco/chamber_mask/plan_estimate.tcl
set ::detour 1.6
set ::wire_res 0.893e-3
set ::wire_cap 0.2e-3
set ::pin_cap {}
set ::out_slew {}
source [lindex $argv 0]

set passed 1
# A flop of size 2 on 400 um of wire: 128 fF, near 1 ns at ss
set found [estimate_wire sky130_fd_sc_hd__sdfxtp_2 Q {0 0} {{0 0} {400 0}} {{far/A 0.0024 {400 0}}}]
set over [over_limit [dict get $found pins] 0.675]
if {[dict size $over] == 1} {
    puts [format "case weak_driver refused, as expected: %.3f ns at far/A" [dict get $over far/A]]
} else {
    puts "FAIL case weak_driver passed: [dict get $found pins]"
    set passed 0
}
# A buf_8 on the same wire stays under the limit
set found [estimate_wire sky130_fd_sc_hd__buf_8 X {0 0} {{0 0} {400 0}} {{far/A 0.0024 {400 0}}}]
if {[dict size [over_limit [dict get $found pins] 0.675]] == 0} {
    puts [format "case strong_driver passed, as expected: %.3f ns" [dict get $found slew]]
} else {
    puts "FAIL case strong_driver refused: [dict get $found pins]"
    set passed 0
}
# A cell that the tables lack
if {[catch {estimate_wire sky130_fd_sc_hd__no_such_cell X {0 0} {{0 0} {10 0}} {{a/A 0.002 {10 0}}}} message]} {
    puts "case missing_cell refused, as expected: $message"
} else {
    puts "FAIL case missing_cell passed"
    set passed 0
}
# A transition table whose rows do not match its index
if {[catch {exec python3 eco/chamber_mask/liberty_tables.py 0.4 tests/cases/eco_liberty_bad.lib} message]} {
    puts "case bad_table refused, as expected: $message"
} else {
    puts "FAIL case bad_table passed"
    set passed 0
}
exit [expr {!$passed}]
