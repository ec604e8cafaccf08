# Tap spread, insertion delay and skew of clk_bx at ss, against their limits

set spread_limit 0.100
set insertion_limit 6.0
set skew_limit 0.7

set failures 0
proc result {name value limit unit} {
    global failures
    if {$value eq ""} {
        puts "FAIL $name: cannot be computed"
        incr failures
    } elseif {$value <= $limit} {
        puts [format "PASS %s: %.3f %s (limit %.3f)" $name $value $unit $limit]
    } else {
        puts [format "FAIL %s: %.3f %s (limit %.3f)" $name $value $unit $limit]
        incr failures
    }
}

# Design at ss
# The slow corner alone, with the placement estimate of the wires
read_db $::env(CTS_DB)
define_corners ss
read_liberty -corner ss $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss $::env(BUILD_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_liberty -corner ss $::env(MATCHER_VIEWS)/matcher_ss.lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/correlator/correlator.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# An arrival is empty where the clock does not reach the pin.
proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6} {
        return ""
    }
    return $time
}

# A tree is built when clk_bx drives only buffers from its pin.
set clock [get_clocks clk_bx]
set built [get_property $clock is_propagated]
foreach iterm [[$block findNet clk_bx] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match *buf* [$master getName]] && ![string match *inv* [$master getName]]} {
        set built 0
    }
}
if {!$built} {
    puts "FAIL clock tree: clk_bx is not propagated or still drives its sinks directly"
    incr failures
}

# Tap arrivals at the partition clock pins
set taps {}
foreach name {u_matcher0 u_matcher1 u_matcher2 u_matcher3} {
    set pin [get_pins -quiet $name/clk_bx]
    set time ""
    if {[llength $pin] == 1 && $built} {
        set time [arrival $pin]
    }
    if {$time eq ""} {
        puts "FAIL tap $name: no clock arrival at $name/clk_bx"
        incr failures
    } else {
        puts [format "tap %s: %.3f ns" $name $time]
        lappend taps $time
    }
}
set spread ""
if {[llength $taps] == 4} {
    set spread [expr {1000 * ([tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps])}]
}
result "tap spread" $spread [expr {1000 * $spread_limit}] ps

# Top registers
# Flops and SRAM clock pins of the top, clock gates and partitions aside
set arrivals {}
set missing {}
set latest ""
set earliest ""
foreach pin [get_pins -of_objects [all_registers -clock clk_bx] -filter "is_clock==1"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "matcher" || [string match *dlclkp* $cell]} {
        continue
    }
    set time ""
    if {$built} {
        set time [arrival $pin]
    }
    if {$time eq ""} {
        lappend missing [get_full_name $pin]
        continue
    }
    lappend arrivals $time
    if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time [get_full_name $pin]]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time [get_full_name $pin]]
    }
}
if {[llength $missing] > 0} {
    puts "FAIL registers: [llength $missing] without a clock arrival, such as [lindex $missing 0]"
    incr failures
}
set insertion ""
set skew ""
if {[llength $arrivals] > 0 && [llength $missing] == 0} {
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "registers: %d, mean arrival %.3f ns, earliest %.3f ns at %s, latest %.3f ns at %s" \
        [llength $arrivals] [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        {*}$earliest {*}$latest]
} elseif {[llength $arrivals] == 0 && [llength $missing] == 0} {
    puts "FAIL registers: none found on clk_bx"
    incr failures
}
result "insertion delay" $insertion $insertion_limit ns
result "skew" $skew $skew_limit ns

if {$failures > 0} {
    puts "clock report: $failures failed"
    exit 1
}
puts "clock report: all passed"
