# Estimated clk_bx skew of the top's tree at ss, before routing

set aim 0.55
if {[info exists ::env(TREE_SKEW_AIM)] && $::env(TREE_SKEW_AIM) ne ""} {
    set aim $::env(TREE_SKEW_AIM)
}
set failures 0
proc missing {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# Design at ss with the placement estimate of the wires
read_db $::env(TREE_DB)
define_corners ss
read_liberty -corner ss $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ss $::env(MATCHER_VIEWS)/matcher_ss.lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/correlator/correlator.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source scripts/clock_sinks.tcl

# Partition insertion
# The range inside the partition comes from its routed database, since its
# macro view gives the top a single clock pin.
set range_file $::env(MATCHER_CLOCK_RANGE)
set range [dict create]
if {[catch {open $range_file} channel]} {
    missing "partition clock range: $range_file cannot be read"
} else {
    foreach text [split [read $channel] \n] {
        if {[llength $text] == 2} {
            dict set range {*}$text
        }
    }
    close $channel
    foreach key {registers min_ns max_ns} {
        if {![dict exists $range $key] || ![string is double -strict [dict get $range $key]]} {
            dict unset range $key
            missing "partition clock range: no $key in $range_file"
        }
    }
}

# The branch buffer above a sink, found by walking up its drivers through
# buffers and clock gates
proc branch_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set level 0} {$level < 40} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match clk_bx_branch_* [$inst getName]] || [string match clk_bx_tap_* [$inst getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Top sinks
set sinks [clock_sinks]
foreach name [dict get $sinks sram_missing] {
    missing "SRAM clock pin $name is not in the database"
}
foreach name [dict get $sinks unclocked] {
    missing "no clock reaches $name"
}
set arrivals {}
set branches [dict create]
set flop_counts [dict create]
foreach {kind label} {top "top flops" gated "gated flops" sram "SRAM pins"} {
    set count 0
    foreach pin [dict get $sinks $kind] {
        set name [get_full_name $pin]
        set time [rise_arrival $pin]
        if {$time eq ""} {
            missing "$label: no clk_bx arrival at $name"
            continue
        }
        incr count
        lappend arrivals [list $time $name]
        set branch [branch_of $pin]
        if {$branch eq ""} {
            set branch "no branch"
        }
        dict lappend branches $branch [list $time $name]
    }
    if {!$count} {
        missing "$label: no clk_bx sink found"
    }
    puts [format "%-16s %5d" $label $count]
}

# Partitions
# Each partition stands for its earliest and latest flop, at the tap
# arrival plus the partition's own range.
foreach partition {u_matcher0 u_matcher1 u_matcher2 u_matcher3} {
    set pin [get_pins -quiet $partition/clk_bx]
    set tap [expr {[llength $pin] == 1 ? [rise_arrival $pin] : ""}]
    if {$tap eq ""} {
        missing "tap $partition: no clock arrival at $partition/clk_bx"
        continue
    }
    if {![dict exists $range registers] || ![dict exists $range min_ns] || ![dict exists $range max_ns]} {
        continue
    }
    set first [expr {$tap + [dict get $range min_ns]}]
    set last [expr {$tap + [dict get $range max_ns]}]
    puts [format "tap %s: %.3f ns, flops %.3f to %.3f ns" $partition $tap $first $last]
    set ends [list [list $first "$partition (earliest flop)"] [list $last "$partition (latest flop)"]]
    lappend arrivals {*}$ends
    dict lappend branches [branch_of $pin] {*}$ends
    dict set flop_counts [branch_of $pin] [dict get $range registers]
}

# SRAM pin slews
foreach pin [dict get $sinks sram] {
    set slew [get_property $pin slew_max_rise]
    set time [rise_arrival $pin]
    if {![string is double -strict $slew] || $time eq ""} {
        continue
    }
    puts [format "SRAM %-22s arrival %.3f ns, slew %.3f ns" [get_full_name $pin] $time $slew]
}

# By branch
puts ""
# A partition's row counts its flops, and its times are those of its two ends.
puts [format "%-52s %6s %9s %9s %9s %9s" branch sinks earliest mean latest spread]
foreach branch [lsort [dict keys $branches]] {
    set times [lmap entry [dict get $branches $branch] {lindex $entry 0}]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set count [expr {[dict exists $flop_counts $branch] ? [dict get $flop_counts $branch] : [llength $times]}]
    puts [format "%-52s %6d %9.3f %9.3f %9.3f %9.3f" $branch $count $first \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $last [expr {$last - $first}]]
}
puts ""

# Estimate
# The aim is a development target below the 0.7 ns limit, which the flat
# run signs off. An estimate over the aim is printed, not failed.
if {$failures || ![llength $arrivals]} {
    puts "tree skew: no estimate, $failures failed"
    exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_name
lassign [lindex $arrivals end] latest latest_name
set skew [expr {$latest - $earliest}]
puts [format "earliest sink %.3f ns at %s" $earliest $earliest_name]
puts [format "latest sink   %.3f ns at %s" $latest $latest_name]
puts [format "estimated insertion %.3f ns" $latest]
puts [format "estimated skew %.3f ns: %s the aim of %.2f ns" $skew [expr {$skew <= $aim ? "within" : "over"}] $aim]
