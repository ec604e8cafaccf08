# clk_bx at ss: tree and tap spread from the database, insertion and skew from the flat run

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
if {$built} {
    puts "PASS clock tree: clk_bx drives buffers only"
} else {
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

# Insertion and skew
# Both come from the flat run of both levels with extracted parasitics,
# which times every sink of clk_bx (the SRAM clock pins and the partitions'
# flops among them). The placement estimate of this database is not used for
# them, so the two runs can never give two figures.
set fields {corner skew_ns insertion_ns earliest_pin earliest_ns latest_pin latest_ns sinks verdict}
set flat [dict create]
set flat_file ""
set complete 0
if {[info exists ::env(FLAT_CLOCK)]} {
    set flat_file $::env(FLAT_CLOCK)
}
if {$flat_file eq ""} {
    puts "FAIL flat clock figures: FLAT_CLOCK does not name the flat run's clock file"
    incr failures
} elseif {[catch {open $flat_file} channel]} {
    puts "FAIL flat clock figures: $flat_file cannot be read"
    incr failures
} else {
    foreach text [split [read $channel] \n] {
        if {[regexp {^(\S+) (.+)$} [string trim $text] -> key value]} {
            dict set flat $key $value
        } elseif {[string trim $text] ne ""} {
            puts "FAIL flat clock figures: line not understood in $flat_file: $text"
            incr failures
        }
    }
    close $channel
    set complete 1
}
foreach key $fields {
    if {$complete && ![dict exists $flat $key]} {
        puts "FAIL flat clock figures: $flat_file has no $key"
        incr failures
        set complete 0
    }
}
if {$complete} {
    foreach key {skew_ns insertion_ns earliest_ns latest_ns} {
        if {![string is double -strict [dict get $flat $key]]} {
            puts "FAIL flat clock figures: $key in $flat_file is not a number"
            incr failures
            set complete 0
        }
    }
    if {![string is integer -strict [dict get $flat sinks]] || [dict get $flat sinks] <= 0} {
        puts "FAIL flat clock figures: sinks in $flat_file is not a count"
        incr failures
        set complete 0
    }
    if {[dict get $flat corner] ne "ss"} {
        puts "FAIL flat clock figures: $flat_file is from corner [dict get $flat corner], not ss"
        incr failures
        set complete 0
    }
}
if {$complete} {
    dict with flat {
        if {abs($latest_ns - $earliest_ns - $skew_ns) > 0.0015 || abs($insertion_ns - $latest_ns) > 0.0015} {
            puts "FAIL flat clock figures: skew and insertion in $flat_file do not follow from its end sinks"
            incr failures
            set complete 0
        }
    }
}
if {$complete} {
    dict with flat {
        puts "flat run: $flat_file"
        if {[dict exists $flat top_netlist]} {
            puts "flat run top: $top_netlist"
        }
        puts [format "flat run: %d sinks, earliest %.3f ns at %s, latest %.3f ns at %s" \
            $sinks $earliest_ns $earliest_pin $latest_ns $latest_pin]
        set before $failures
        result "insertion delay (flat)" $insertion_ns $insertion_limit ns
        result "skew (flat)" $skew_ns $skew_limit ns
        set passed [expr {$failures == $before}]
        if {$passed != ([lindex $verdict 0] eq "PASS")} {
            puts "FAIL flat clock figures: the flat run's own verdict, $verdict, disagrees with the limits here"
            incr failures
        }
    }
} else {
    result "insertion delay (flat)" "" $insertion_limit ns
    result "skew (flat)" "" $skew_limit ns
}

if {$failures > 0} {
    puts "clock report: $failures failed"
    exit 1
}
puts "clock report: all passed"
