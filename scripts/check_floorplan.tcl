# Holds the placed matcher to its floorplan and scan targets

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

# Utilization at the floorplan
# Taps are left out, since the target is set on the synthesized cells.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set floorplan_die [$block getDieArea]
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - 48.0) <= 0.5}] [format "%.2f%% of the core, target 48%% +- 0.5" $utilization]

# Outline
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
result outline [expr {[$die xMax] == [$floorplan_die xMax] && [$die yMax] == [$floorplan_die yMax]}] \
    "the placed die is the floorplan's"
set aspect [expr {double([$die dx]) / [$die dy]}]
result aspect [expr {abs($aspect / 1.2 - 1) <= 0.01}] \
    [format "%.2f x %.2f um, width to height %.4f, target 1.2 +- 1%%" [microns [$die dx]] [microns [$die dy]] $aspect]

# Pin sides
# Chamber data in on the west edge, results out on the east edge, clock,
# reset and scan on the north edge with clk_bx at its centre.
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob $name {
        event_* { set edge west }
        result_* { set edge east }
        default { set edge north }
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        incr pins
        set on_edge [dict create \
            west [expr {[$box xMin] == [$die xMin]}] \
            east [expr {[$box xMax] == [$die xMax]}] \
            north [expr {[$box yMax] == [$die yMax]}]]
        if {![dict get $on_edge $edge]} {
            lappend misplaced "$name (not on the $edge edge)"
        }
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join $misplaced ", "] : "$pins signal pins on their edges"}]

set clock [lindex [[$block findBTerm clk_bx] getBPins] 0]
set offset [microns [expr {abs([[$clock getBBox] xCenter] - [$die xCenter])}]]
set met2_pitch [microns [[$tech findLayer met2] getPitch]]
result clock_pin [expr {$offset <= $met2_pitch}] [format "clk_bx %.2f um from the north edge's centre" $offset]

# Routing layers
# Signals and their pins stay on met1 to met4, and the supply pins are met4 straps.
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
result routing_layers [expr {[$max_layer getName] eq "met4"}] "the flow routes up to [$max_layer getName]"

set above {}
set met4_level [[$tech findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $met4_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
result pin_layers [expr {[llength $above] == 0}] \
    [expr {[llength $above] ? "above met4: [join [lsort -unique $above] {, }]" : "no pin above met4"}]

foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    result supply_pins_$name [expr {$layers eq "met4"}] \
        [expr {[llength $layers] ? "$name pins on [join $layers {, }]" : "no $name pin"}]
}

# Scan
# Every flop is the kit's scan twin, with its scan enable driven from scan_en.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set enabled {}
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
        } else {
            dict set enabled [$inst getName]/[[$iterm getMTerm] getName] 1
        }
    }
}
set plain {}
set flops 0
foreach flop [all_registers -edge_triggered -cells] {
    incr flops
    set inst [sta::sta_to_db_inst $flop]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} $master] || ![dict exists $enabled $name/SCE]} {
        lappend plain "$name ($master)"
    }
}
set latches [llength [all_registers -level_sensitive -cells]]
result scan_flops [expr {[llength $plain] == 0 && $flops > 0}] \
    [expr {[llength $plain] ? "not scan flops: [join [lrange $plain 0 9] {, }]" : "$flops flops, all scan flops"}]
result latches [expr {$latches == 0}] "$latches latches"

# Placement
set unplaced 0
set macros 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] cells unplaced"
result macros [expr {$macros == 0}] "$macros macros, the partition has none"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
