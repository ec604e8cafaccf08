# The skew window reader and bound must refuse bad input
source eco/chamber_mask/skew_window.tcl

proc refused {name script} {
    foreach variable {ECO_SKEW_EARLIEST_NS ECO_SKEW_LATEST_NS ECO_SKEW_FILE} {
        unset -nocomplain ::env($variable)
    }
    if {[catch $script message]} {
        puts "case $name refused, as expected: $message"
        return 1
    }
    puts "FAIL case $name passed: $message"
    return 0
}

set passed 1
set passed [expr {[refused missing {skew_window}] && $passed}]
set passed [expr {[refused bad_file {set ::env(ECO_SKEW_FILE) tests/cases/eco_skew_window_bad.txt; skew_window}] && $passed}]
set passed [expr {[refused one_bound {set ::env(ECO_SKEW_EARLIEST_NS) 3.077; skew_window}] && $passed}]
set passed [expr {[refused no_arrival {inside_window {3.077 3.560}}] && $passed}]
if {[inside_window {3.077 3.560} 3.100 3.571]} {
    puts "FAIL case late_leaf: 3.571 ns is taken as inside 3.077 to 3.560 ns"
    set passed 0
} else {
    puts "case late_leaf refused, as expected: 3.571 ns lies after 3.560 ns"
}
exit [expr {!$passed}]
