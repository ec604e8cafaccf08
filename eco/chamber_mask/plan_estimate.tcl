# Net plan estimate of the chamber mask ECO
#
# eco.tcl sources this file; tests/cases/eco_plan_estimate.tcl runs its bad
# cases before every ECO run. It needs ::out_slew from liberty_tables.py and
# ::detour, ::wire_res (kohm/um) and ::wire_cap (pF/um). Times are in ns,
# loads in pF and lengths in um.

# Output transition of a cell's pin at a load, interpolated in its table
# and extended along the last step beyond it
proc transition {cell pin load} {
    if {![dict exists $::out_slew $cell $pin]} {
        error "no Liberty transition for $cell/$pin"
    }
    lassign [dict get $::out_slew $cell $pin] loads slews
    set last [expr {[llength $loads] - 2}]
    for {set i 0} {$i <= $last} {incr i} {
        if {$load <= [lindex $loads [expr {$i + 1}]] || $i == $last} {
            set l1 [lindex $loads $i]
            set l2 [lindex $loads [expr {$i + 1}]]
            set s1 [lindex $slews $i]
            set s2 [lindex $slews [expr {$i + 1}]]
            return [expr {max($s1, $s1 + ($s2 - $s1) * ($load - $l1) / ($l2 - $l1))}]
        }
    }
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Length of the rectilinear spanning tree over points, in um
proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set reach [lrepeat $count 1e18]
    set done [lrepeat $count 0]
    set current 0
    lset done 0 1
    set total 0.0
    for {set step 1} {$step < $count} {incr step} {
        set best -1
        set best_reach 1e18
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $done $i]} {
                continue
            }
            set d [distance [lindex $points $current] [lindex $points $i]]
            if {$d < [lindex $reach $i]} {
                lset reach $i $d
            }
            if {[lindex $reach $i] < $best_reach} {
                set best_reach [lindex $reach $i]
                set best $i
            }
        }
        lset done $best 1
        set total [expr {$total + $best_reach}]
        set current $best
    }
    return $total
}

# Estimate of one net: the driver's transition at the wire's and pins' load,
# the wire's length the pins' spanning tree times the detour, and at each
# load the wire's Elmore delay to it, 2.2 times, added in quadrature. The
# driver is a cell and pin name with its point, points are every pin's
# {x y}, and sinks are {name capacitance {x y}} of each load. Returns a
# dict of tree, wire, load, driver, slew (the worst) and pins (name slew).
proc estimate_wire {cell pin origin points sinks} {
    set tree [spanning_length $points]
    set wire [expr {$tree * $::detour}]
    set load [expr {$wire * $::wire_cap}]
    foreach sink $sinks {
        set load [expr {$load + [lindex $sink 1]}]
    }
    if {$cell eq ""} {
        return [dict create tree $tree wire $wire load $load driver "" slew 0.0 pins {}]
    }
    set driven [transition $cell $pin $load]
    set pins {}
    set worst $driven
    foreach sink $sinks {
        lassign $sink name capacitance point
        set length [expr {[distance $origin $point] * $::detour}]
        set elmore [expr {$::wire_res * $length * ($::wire_cap * $length / 2.0 + $capacitance)}]
        set value [expr {sqrt($driven * $driven + pow(2.2 * $elmore, 2))}]
        dict set pins $name $value
        set worst [expr {max($worst, $value)}]
    }
    return [dict create tree $tree wire $wire load $load driver $cell slew $worst pins $pins]
}

# The pins of an estimate over a limit, as a dict of name and slew
proc over_limit {pins limit} {
    set over {}
    dict for {pin value} $pins {
        if {$value > $limit} {
            dict set over $pin $value
        }
    }
    return $over
}
