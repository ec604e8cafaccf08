# Repair buffers dropped over a macro, moved out past its nearest useful edge

proc net_length {inst x y} {
    set length 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set xs [list $x]
        set ys [list $y]
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [[$other getInst] getLocation] other_x other_y
                lappend xs $other_x
                lappend ys $other_y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set length [expr {$length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return $length
}

proc move_off_macros {} {
    set block [ord::get_db_block]
    set clearance [ord::microns_to_dbu 3.0]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        set x [$cell xMin]
        set y [$cell yMin]
        set width [expr {[$cell xMax] - $x}]
        set height [expr {[$cell yMax] - $y}]
        foreach macro $macros {
            if {[$cell xMax] <= [$macro xMin] || $x >= [$macro xMax] || [$cell yMax] <= [$macro yMin] || $y >= [$macro yMax]} {
                continue
            }
            set exits [list \
                [list [expr {[$macro xMin] - $clearance - $width}] $y] \
                [list [expr {[$macro xMax] + $clearance}] $y] \
                [list $x [expr {[$macro yMin] - $clearance - $height}]] \
                [list $x [expr {[$macro yMax] + $clearance}]]]
            set best {}
            foreach exit $exits {
                lappend best [list [net_length $inst {*}$exit] {*}$exit]
            }
            lassign [lindex [lsort -integer -index 0 $best] 0] length x y
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    utl::info FLW 3 "$moved cells moved off macros"
}
