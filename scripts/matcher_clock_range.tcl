# Range of the matcher's own clk_bx insertion at ss, from its routed database and SPEF

read_db $::env(MATCHER_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_spef $::env(MATCHER_SPEF)

# The clock pin takes an ideal edge, as for the partition's timing views,
# because the top's tap buffer drives it.
set ::timing_views 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc flow/matcher/matcher.sdc
set_propagated_clock [all_clocks]

# Late rising arrival at every register, the arrival the top's reports take
set times {}
set unclocked {}
foreach pin [all_registers -clock clk_bx -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {"clk_bx" ni $clocks || ![string is double -strict $time] || abs($time) > 1e6} {
        lappend unclocked [get_full_name $pin]
    } else {
        lappend times $time
    }
}
if {[llength $unclocked]} {
    puts "FAIL matcher clock range: [llength $unclocked] registers without a clk_bx arrival, such as [lindex $unclocked 0]"
    exit 1
}
if {![llength $times]} {
    puts "FAIL matcher clock range: no register on clk_bx"
    exit 1
}

set out $::env(MATCHER_CLOCK_RANGE)
set channel [open $out w]
puts $channel "corner ss"
puts $channel "registers [llength $times]"
puts $channel [format "min_ns %.3f" [tcl::mathfunc::min {*}$times]]
puts $channel [format "mean_ns %.3f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
puts $channel [format "max_ns %.3f" [tcl::mathfunc::max {*}$times]]
close $channel
puts [format "matcher clock range at ss: %.3f to %.3f ns, mean %.3f ns over %d registers, written to %s" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] $out]
