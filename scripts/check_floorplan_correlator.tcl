# Holds the placed correlator to its floorplan: macros, channels, pin sides, layers

set failures 0
proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set middle_y [$die yCenter]

# Macros by chamber
# Chamber k has its partition and its SRAM in column k / 2, in the north row
# for even k.
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    regexp {(\d+)[^0-9]*$} [$inst getName] -> chamber
    if {[$master getName] eq "matcher"} {
        dict set partitions $chamber $inst
    } else {
        dict set srams $chamber $inst
    }
}
result macro_count [expr {[dict size $srams] == 4 && [dict size $partitions] == 4}] \
    "[dict size $srams] SRAMs and [dict size $partitions] partitions"

# Orientation and placement status
# North rows mirrored (MX), south rows upright (R0), all fixed in place.
set wrong {}
foreach kind {srams partitions} {
    dict for {chamber inst} [set $kind] {
        set expected [expr {$chamber % 2 == 0 ? "MX" : "R0"}]
        set box [$inst getBBox]
        set north [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y}]
        if {[$inst getOrient] ne $expected || $north != ($chamber % 2 == 0)} {
            lappend wrong "[$inst getName] [$inst getOrient] in the [expr {$north ? "north" : "south"}] row"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "north rows MX, south rows R0, all fixed"}]

# Column order
# West SRAM column (chambers 0, 1), east SRAM column (2, 3), then the input
# strip, the west partitions, the spine, the east partitions and the output
# region.
proc left {inst} { return [microns [[$inst getBBox] xMin]] }
proc right {inst} { return [microns [[$inst getBBox] xMax]] }
proc bottom {inst} { return [microns [[$inst getBBox] yMin]] }
proc top {inst} { return [microns [[$inst getBBox] yMax]] }

set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set west_channel [left [dict get $srams 0]]
set sram_gap [expr {[left [dict get $srams 2]] - [right [dict get $srams 0]]}]
set strip [expr {[left [dict get $partitions 0]] - [right [dict get $srams 2]]}]
set spine [expr {[left [dict get $partitions 2]] - [right [dict get $partitions 0]]}]
set output [expr {$die_width - [right [dict get $partitions 2]]}]
result west_channel [expr {$west_channel >= 40.0}] [format "%.2f um west of the SRAMs, at least 40" $west_channel]
result sram_spacing [expr {$sram_gap >= 60.0}] [format "%.2f um between the SRAMs of a row, at least 60" $sram_gap]
result input_strip [expr {$strip >= 100.0}] [format "%.2f um strip east of the SRAMs, at least 100" $strip]
result spine [expr {$spine >= 120.0}] [format "%.2f um spine between the partition columns, at least 120" $spine]
result output_region [expr {$output >= 100.0}] [format "%.2f um output region, at least 100" $output]

set misaligned {}
foreach {a b} {0 1 2 3} {
    foreach kind {srams partitions} {
        if {[left [dict get [set $kind] $a]] != [left [dict get [set $kind] $b]]} {
            lappend misaligned "$kind $a and $b"
        }
    }
}
result columns [expr {[llength $misaligned] == 0}] \
    [expr {[llength $misaligned] ? "not in one column: [join $misaligned {, }]" : "each column's macros share their west edge"}]

# SRAM edge channels
set north_channel [expr {$die_height - max([top [dict get $srams 0]], [top [dict get $srams 2]])}]
set south_channel [expr {min([bottom [dict get $srams 1]], [bottom [dict get $srams 3]])}]
result sram_edge_channels [expr {$north_channel >= 60.0 && $south_channel >= 60.0}] \
    [format "%.2f um north and %.2f um south of the SRAMs, at least 60" $north_channel $south_channel]

# Partition channels
# The plain channel between the partition rows is at most 30 um. The bands
# north and south of the array take what the SRAM column leaves, in equal
# parts.
set channel [expr {[bottom [dict get $partitions 0]] - [top [dict get $partitions 1]]}]
result middle_channel [expr {$channel > 0.0 && $channel <= 30.0}] \
    [format "%.2f um between the partition rows, at most 30" $channel]
set south_band [bottom [dict get $partitions 1]]
set north_band [expr {$die_height - [top [dict get $partitions 0]]}]
set row [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
result bands [expr {abs($north_band - $south_band) <= 2 * $row && $south_band >= $channel}] \
    [format "south band %.2f um, north band %.2f um" $south_band $north_band]

# SRAM pin sides
# dout1 faces the input region between the SRAM rows. Port 0 has no pin on
# that edge.
set wrong {}
dict for {chamber inst} $srams {
    set box [$inst getBBox]
    set inner [expr {$chamber % 2 == 0 ? [$box yMin] : [$box yMax]}]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set port0 [regexp {^(din0|dout0|addr0|wmask0|csb0|web0|clk0)} $name]
        set read1 [string match dout1* $name]
        if {!$port0 && !$read1} {
            continue
        }
        set pin [$iterm getBBox]
        set on_inner [expr {abs([$pin yCenter] - $inner) <= [ord::microns_to_dbu 2.0]}]
        if {$read1 && !$on_inner} {
            lappend wrong "[$inst getName]/$name away from the input region"
        }
        if {$port0 && $on_inner} {
            lappend wrong "[$inst getName]/$name on the input region's edge"
        }
    }
}
result sram_pin_sides [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "dout1 faces the input region, port 0 the edge channels"}]

# Top pin sides
# Chamber pins on the west edge between the SRAM rows, LCT pins on the east
# edge, ring pins on the north edge above the input strip, clock, reset and
# scan on the south edge, clk_bx at its midpoint.
set input_low [expr {max([top [dict get $srams 1]], [top [dict get $srams 3]])}]
set input_high [expr {min([bottom [dict get $srams 0]], [bottom [dict get $srams 2]])}]
set strip_low [right [dict get $srams 2]]
set strip_high [left [dict get $partitions 0]]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        incr pins
        set box [$bpin getBBox]
        set x [microns [$box xCenter]]
        set y [microns [$box yCenter]]
        switch -glob $name {
            chamber* {
                set good [expr {[$box xMin] == [$die xMin] && $y > $input_low && $y < $input_high}]
                set where "on the west edge between the SRAM rows"
            }
            lct* {
                set good [expr {[$box xMax] == [$die xMax]}]
                set where "on the east edge"
            }
            ring_* {
                set good [expr {[$box yMax] == [$die yMax] && $x > $strip_low && $x < $strip_high}]
                set where "on the north edge above the input strip"
            }
            default {
                set good [expr {[$box yMin] == [$die yMin]}]
                set where "on the south edge"
            }
        }
        if {!$good} {
            lappend misplaced "$name (not $where)"
        }
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "$pins signal pins on their edges"}]

set clock [lindex [[$block findBTerm clk_bx] getBPins] 0]
set offset [microns [expr {abs([[$clock getBBox] xCenter] - [$die xCenter])}]]
set met2_pitch [microns [[$tech findLayer met2] getPitch]]
result clock_pin [expr {$offset <= $met2_pitch}] [format "clk_bx %.2f um from the south edge's midpoint" $offset]

# Routing layers
# The top routes up to met5. Each partition blocks met1 to met4 and leaves
# met5 free, so top signals cross it on met5 only, and its pins stay on met4
# and below.
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
result routing_layers [expr {[$max_layer getName] eq "met5"}] "the flow routes up to [$max_layer getName]"

set met5_level [[$tech findLayer met5] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $met5_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
result pin_layers [expr {[llength $above] == 0}] \
    [expr {[llength $above] ? "above met5: [join [lsort -unique $above] {, }]" : "no top pin above met5"}]

set partition [[dict get $partitions 0] getMaster]
set blocked {}
foreach box [$partition getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend blocked [$layer getName]
    }
}
set blocked [lsort -unique $blocked]
set pin_layers {}
foreach mterm [$partition getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
set pin_layers [lsort -unique $pin_layers]
set partition_ok [expr {"met5" ni $blocked && "met5" ni $pin_layers}]
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $blocked} {
        set partition_ok 0
    }
}
result partition_layers $partition_ok \
    "the partition blocks [join $blocked {, }] and has pins on [join $pin_layers {, }]"

# Placement
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] cells unplaced"

if {$failures} {
    puts "check_floorplan_correlator: $failures failed"
    exit 1
}
puts "check_floorplan_correlator: all passed"
