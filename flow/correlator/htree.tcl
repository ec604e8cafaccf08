# Correlator clock trunk: clk_bx from the south pin to the four partition taps

set build $::env(BUILD_DIR)
read_db $build/3_scan.odb
source flow/correlator/libraries.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_sdc flow/correlator/correlator.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc to_microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Clock pin
set clock_net [$block findNet clk_bx]
set pin_box [[lindex [[$block findBTerm clk_bx] getBPins] 0] getBBox]
set pin_x [to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# Partition clock pins
# The north row is mirrored, so every pin lies on the edge that faces the
# middle channel. Each tap goes right beside its pin.
set matchers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "matcher"} {
        lappend matchers $inst
    }
}
if {[llength $matchers] != 4} {
    utl::error FLW 10 "expected four matcher instances, found [llength $matchers]"
}
set west_edge {}
set east_edge {}
set south_top {}
set north_bottom {}
foreach inst $matchers {
    set box [$inst getBBox]
    lappend west_edge [to_microns [$box xMin]]
    lappend east_edge [to_microns [$box xMax]]
    if {[$inst getOrient] eq "MX"} {
        lappend north_bottom [to_microns [$box yMin]]
    } else {
        lappend south_top [to_microns [$box yMax]]
    }
}
set west_edge [lsort -real -unique $west_edge]
set east_edge [lsort -real -unique $east_edge]
if {[llength $west_edge] != 2 || [llength $south_top] != 2 || [llength $north_bottom] != 2} {
    utl::error FLW 11 "the partitions do not form a 2 x 2 array"
}

# Spine and middle channel centres
set spine_x [expr {([lindex $east_edge 0] + [lindex $west_edge 1]) / 2}]
set channel_low [tcl::mathfunc::max {*}$south_top]
set channel_high [tcl::mathfunc::min {*}$north_bottom]
set channel_y [expr {($channel_low + $channel_high) / 2}]
set south_band_y [expr {[tcl::mathfunc::min {*}[lmap inst $matchers {to_microns [[$inst getBBox] yMin]}]] / 2}]
puts [format "spine at x %.2f, middle channel at y %.2f (%.2f to %.2f), south band at y %.2f" \
    $spine_x $channel_y $channel_low $channel_high $south_band_y]

# Trunk spacing
# A repeated wire is fastest with its buffers sqrt(2 Rd Cin / (r c)) apart,
# where Rd and Cin are the buffer's drive resistance and input capacitance
# and r and c belong to the wire. On met5 and on the doubled met4 that length
# is longer than any leg of the trunk, so the wire's resistance does not set
# the spacing. The buffer's load does: we keep the trunk slew at ss within
# trunk_slew, so a buffer drives at most trunk_slew / Rd of capacitance.
# At 0.15 ns the trunk took nine stages to a tap (2.95 ns at ss). At 0.3 ns
# each leg needs one buffer, which saves three stages, and the slew at the
# registers is set by the local trees below the taps and branches anyway.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_slew 0.3
set trunk_output [get_lib_pins sky130_fd_sc_hd__ss_100C_1v60/$trunk_cell/X]
set trunk_input [get_lib_pins sky130_fd_sc_hd__ss_100C_1v60/$trunk_cell/A]
set drive_resistance [expr {[get_property $trunk_output drive_resistance] * 1e3}]
set input_capacitance [expr {[get_property $trunk_input capacitance] * 1e-12}]
set spacing {}
foreach layer_name {met4 met5} {
    # The LEF's area capacitance and sheet resistance at the doubled width
    set layer [$tech findLayer $layer_name]
    set width [expr {2 * [to_microns [$layer getWidth]]}]
    set resistance [expr {[$layer getResistance] / $width}]
    set capacitance [expr {[$layer getCapacitance] * $width * 1e-12}]
    set optimum [expr {sqrt(2 * $drive_resistance * $input_capacitance / ($resistance * $capacitance))}]
    set slew_limit [expr {($trunk_slew * 1e-9 / $drive_resistance - $input_capacitance) / $capacitance}]
    dict set spacing $layer_name [expr {min($optimum, $slew_limit)}]
    puts [format "%s at %.2f um: %.4f ohm/um, %.3f fF/um, optimum spacing %.0f um, slew-limited %.0f um" \
        $layer_name $width $resistance [expr {$capacitance * 1e15}] $optimum $slew_limit]
}

# Buffer placement
# A buffer goes on the free site nearest to its point. The legalizer would
# push trunk buffers in the spine a hundred rows away from free sites, so we
# pick the site here and fix the buffer on it. Every buffer drives a net of
# its own name with _clock appended, since a netlist may not give a cell
# and a wire the same name.
proc free_site {master x y} {
    global block
    set width [$master getWidth]
    set height [$master getHeight]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] + $height / 2 - $y) <= 4 * $height} {
            lappend rows [list [expr {abs([$box yMin] + $height / 2 - $y)}] $row]
        }
    }
    set neighbours {}
    set reach [ord::microns_to_dbu 60]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
            lappend neighbours $box
        }
    }
    foreach candidate [lsort -integer -index 0 $rows] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set bottom [$box yMin]
        set start [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
        for {set step 0} {$step < 100} {incr step} {
            foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                    continue
                }
                set clear 1
                foreach other $neighbours {
                    if {[$other xMax] > $left && [$other xMin] < $left + $width && [$other yMax] > $bottom && [$other yMin] < $bottom + $height} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    return [list $left $bottom [$row getOrient]]
                }
            }
        }
    }
    utl::error FLW 14 "no free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

proc add_buffer {name master_name x y input_net} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [free_site $master $x $y] left bottom orientation
    $inst setOrient $orientation
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_clock]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $output_net
}

# Buffers along one straight leg, the last one at its end
proc add_leg {prefix x1 y1 x2 y2 layer input_net} {
    global spacing trunk_cell
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count [expr {max(1, int(ceil($length / [dict get $spacing $layer])))}]
    set net $input_net
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x1 + ($x2 - $x1) * $step / $count}]
        set y [expr {$y1 + ($y2 - $y1) * $step / $count}]
        set net [add_buffer ${prefix}_$step $trunk_cell $x $y $net]
    }
    puts [format "%s: %.0f um on %s, %d buffers" $prefix $length $layer $count]
    return $net
}

# Sinks of the top
# Everything on clk_bx apart from the partitions hangs from the tree on its
# side: west of the array (input region, strip, SRAMs), in the spine
# (stations) or east of it (output region). Within a side each unit gets a
# branch of its own, so that cts.tcl can balance it alone. Every SRAM clock
# pin and every clock gate is a branch too, since the tree builder balances
# neither macros nor gated nets against plain flops. The capture and the
# delay lines at the input region's west mouth are a branch apart from the
# rest of the region.
proc sink_group {inst side {pin ""}} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sky130_sram_* $master]} {
        return [lindex [split $name /] 0]_$pin
    }
    if {[string match *dlclkp* $master]} {
        return gate_[string map {/ _} [regsub {/u_cell$} $name ""]]
    }
    if {[regexp {^(u_sram\d+)/access_read_data} $name -> unit]} {
        return ${unit}_port0
    }
    if {[regexp {^(u_sram\d+)/lookup_data} $name -> unit]} {
        return ${unit}_port1
    }
    foreach {pattern group} {u_capture/* capture u_delay* capture
            u_events/* events u_station_north/*_half* station_north_words
            u_station_north/event_strobe* station_north_words u_station_north/second_half_due* station_north_words
            u_station_north/* station_north_results u_station_south/*_half* station_south_words
            u_station_south/event_strobe* station_south_words u_station_south/second_half_due* station_south_words
            u_station_south/* station_south_results u_output/* output} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return [dict get {west input spine spine east output} $side]
}

set groups {}
set group_sides {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "matcher"} {
        continue
    }
    set x [to_microns [lindex [$iterm getAvgXY] 1]]
    if {$x < [lindex $west_edge 0]} {
        set side west
    } elseif {$x > [lindex $east_edge 0] && $x < [lindex $west_edge 1]} {
        set side spine
    } elseif {$x > [lindex $east_edge 1]} {
        set side east
    } else {
        utl::error FLW 12 "clock sink [$inst getName]/[[$iterm getMTerm] getName] lies over a partition column"
    }
    set group [sink_group $inst $side [[$iterm getMTerm] getName]]
    dict lappend groups $group $iterm
    dict set group_sides $group $side
}

# Trunk
# The root sits beside the pin in the south band. The trunk runs east along
# the band on met5, north up the spine on met4 and splits at the array centre
# into a west and an east arm along the middle channel on met5.
set root_net [add_buffer clk_bx_root $trunk_cell $pin_x $south_band_y $clock_net]
set corner_net [add_leg clk_bx_south $pin_x $south_band_y $spine_x $south_band_y met5 $root_net]
set centre_net [add_leg clk_bx_spine $spine_x $south_band_y $spine_x $channel_y met4 $corner_net]

# Arms and taps
# Each arm ends at its column's centre in the middle channel, where two taps
# take the clock to the partitions' pins, one row away from each.
set site_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set arm_ends {}
foreach arm {west east} column {0 1} {
    set column_x {}
    foreach inst $matchers {
        if {[to_microns [[$inst getBBox] xMin]] == [lindex $west_edge $column]} {
            set column_x [to_microns [lindex [[$inst findITerm clk_bx] getAvgXY] 1]]
        }
    }
    set arm_start [add_buffer clk_bx_${arm}_arm $trunk_cell $spine_x $channel_y $centre_net]
    set arm_net [add_leg clk_bx_$arm $spine_x $channel_y $column_x $channel_y met5 $arm_start]
    dict set arm_ends $arm $arm_net
    dict set arm_x $arm $column_x
    foreach inst $matchers {
        if {[to_microns [[$inst getBBox] xMin]] != [lindex $west_edge $column]} {
            continue
        }
        set clock_pin [$inst findITerm clk_bx]
        lassign [$clock_pin getAvgXY] found x y
        set x [to_microns $x]
        set y [to_microns $y]
        if {$y > $channel_y} {
            set y [expr {$y - $site_height}]
        } else {
            set y [expr {$y + $site_height}]
        }
        set tap_net [add_buffer clk_bx_tap_[$inst getName] $trunk_cell $x $y $arm_net]
        $clock_pin disconnect
        $clock_pin connect $tap_net
    }
}

# West side
# The input region, the SRAMs and their edge channels get an arm of their
# own, so that no branch of theirs is driven straight from the root. It
# leaves the root west along the south band and climbs the strip to the
# middle channel's line, then runs west on met5 along that line, which
# crosses the input region clear of the macros. It has branch points in
# the strip, in the gap between the SRAM columns and at the centre of the
# capture logic in the west mouth. Taken from the west arm's end instead,
# it put the input region's registers 1.5 ns after the partitions' target.
# From the gap or the west channel a feeder climbs on met4 to each SRAM's
# edge channel, where the SRAM's port 0 registers and clk0 pin take the
# clock. Every SRAM clock pin then has its branch buffer beside it, and the
# balancing in cts.tcl sees the whole branch.
set srams {}
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
set core [$block getCoreArea]
set sram_left {}
set sram_right {}
set sram_low {}
set sram_high {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend sram_left [to_microns [$box xMin]]
    lappend sram_right [to_microns [$box xMax]]
    lappend sram_low [to_microns [$box yMin]]
    lappend sram_high [to_microns [$box yMax]]
}
set sram_left [lsort -real -unique $sram_left]
set sram_right [lsort -real -unique $sram_right]
if {[llength $srams] != 4 || [llength $sram_left] != 2} {
    utl::error FLW 15 "the SRAMs do not form two columns"
}
set strip_x [expr {([lindex $sram_right end] + [lindex $west_edge 0]) / 2}]
set gap_x [expr {([lindex $sram_right 0] + [lindex $sram_left 1]) / 2}]
set west_x [expr {([to_microns [$core xMin]] + [lindex $sram_left 0]) / 2}]
set north_edge_y [expr {([tcl::mathfunc::max {*}$sram_high] + [to_microns [$core yMax]]) / 2}]
set south_edge_y [expr {([to_microns [$core yMin]] + [tcl::mathfunc::min {*}$sram_low]) / 2}]
puts [format "west side: strip at x %.2f, gap at x %.2f, west channel at x %.2f, edge channels at y %.2f and %.2f" \
    $strip_x $gap_x $west_x $south_edge_y $north_edge_y]

proc centroid {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + [to_microns $x]}]
        set sum_y [expr {$sum_y + [to_microns $y]}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}
set mouth_x $west_x
if {[dict exists $groups capture]} {
    set mouth_x [lindex [centroid [dict get $groups capture]] 0]
}

set west_net [add_leg clk_bx_west_side_south $pin_x $south_band_y $strip_x $south_band_y met5 $root_net]
set west_net [add_leg clk_bx_west_side_strip $strip_x $south_band_y $strip_x $channel_y met4 $west_net]
set branch_points {}
dict set branch_points strip [list $strip_x $channel_y $west_net]
set west_net [add_leg clk_bx_west_side_gap $strip_x $channel_y $gap_x $channel_y met5 $west_net]
dict set branch_points gap [list $gap_x $channel_y $west_net]
set west_net [add_leg clk_bx_west_side_mouth $gap_x $channel_y $mouth_x $channel_y met5 $west_net]
dict set branch_points mouth [list $mouth_x $channel_y $west_net]

proc nearest_point {x y} {
    global branch_points
    set best ""
    dict for {name point} $branch_points {
        lassign $point point_x point_y net
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    return [lindex $best 1]
}

# Feeders to the edge channels
# Each climbs the channel nearer to its SRAM's port 0 registers.
set feeders {}
set edge_ys {}
foreach inst $srams {
    set unit [lindex [split [$inst getName] /] 0]
    set registers_x [lindex [centroid [dict get $groups ${unit}_port0]] 0]
    set climb_x [expr {abs($registers_x - $gap_x) < abs($registers_x - $west_x) ? $gap_x : $west_x}]
    set source [lindex [dict get $branch_points [nearest_point $climb_x $channel_y]] 2]
    set edge_y [expr {[$inst getOrient] eq "MX" ? $north_edge_y : $south_edge_y}]
    dict set edge_ys $unit $edge_y
    set feeder_net [add_buffer clk_bx_feeder_$unit $trunk_cell $climb_x $channel_y $source]
    dict set feeders $unit [add_leg clk_bx_feeder_${unit}_edge $climb_x $channel_y $climb_x $edge_y met4 $feeder_net]
}

# A point outside the macro edge nearest to a pin
proc beside_macro {iterm distance} {
    lassign [$iterm getAvgXY] found x y
    set x [to_microns $x]
    set y [to_microns $y]
    set box [[$iterm getInst] getBBox]
    set gaps [list [expr {$x - [to_microns [$box xMin]]}] [expr {[to_microns [$box xMax]] - $x}] \
        [expr {$y - [to_microns [$box yMin]]}] [expr {[to_microns [$box yMax]] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { return [list [expr {[to_microns [$box xMin]] - $distance}] $y] }
        1 { return [list [expr {[to_microns [$box xMax]] + $distance}] $y] }
        2 { return [list $x [expr {[to_microns [$box yMin]] - $distance}]] }
        3 { return [list $x [expr {[to_microns [$box yMax]] + $distance}]] }
    }
}

# Branches of the top's own trees
# Registers on either side of a partition boundary take their clock from
# that partition column's split buffer, so that the two clocks of each
# boundary path share the trunk down to the column and only the tap and the
# local trees see on-chip variation apart. These are the west words, the
# stations' halves of the east words, the stations' split of the west
# results and the output region. The rest of the spine hangs from the
# array centre. On the west side, an SRAM's clk0 pin and port 0 registers
# hang from its feeder, a clk1 pin from the nearest branch point, with the
# branch buffer beside the pin, and every other group from the branch point
# nearest its sinks. A clock gate adds a stage of its own, so its branch
# takes the clock from the branch point before the nearest one, with its
# buffer at the nearest; from the nearest, the delay lines' gates were
# 0.3 ns past the target. cts.tcl builds the trees below the branches.
set branch_sources [list spine $centre_net east [dict get $arm_ends east]]
set column_sources [list events [dict get $arm_ends west] \
    station_north_results [dict get $arm_ends west] station_south_results [dict get $arm_ends west] \
    station_north_words [dict get $arm_ends east] station_south_words [dict get $arm_ends east]]
dict for {group pins} $groups {
    set place ""
    if {[dict exists $column_sources $group]} {
        set source [dict get $column_sources $group]
    } elseif {[dict get $group_sides $group] ne "west"} {
        set source [dict get $branch_sources [dict get $group_sides $group]]
    } elseif {[regexp {^(u_sram\d+)_(clk0|port0)$} $group -> unit kind]} {
        set source [dict get $feeders $unit]
        if {$kind eq "clk0"} {
            set place [beside_macro [lindex $pins 0] 6.0]
        } else {
            set place [list [lindex [centroid $pins] 0] [dict get $edge_ys $unit]]
        }
    } elseif {[regexp {^u_sram\d+_clk1$} $group]} {
        set place [beside_macro [lindex $pins 0] 6.0]
        set source [lindex [dict get $branch_points [nearest_point {*}$place]] 2]
    } elseif {[string match gate_* $group]} {
        set point [nearest_point {*}[centroid $pins]]
        set point [lindex [dict keys $branch_points] [expr {max(0, [lsearch -exact [dict keys $branch_points] $point] - 1)}]]
        set source [lindex [dict get $branch_points $point] 2]
        set place [lrange [dict get $branch_points [nearest_point {*}[centroid $pins]]] 0 1]
    } else {
        set source [lindex [dict get $branch_points [nearest_point {*}[centroid $pins]]] 2]
    }
    if {$place eq ""} {
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
            }
        }
        set place [list [to_microns $x] [to_microns $y]]
    }
    set branch_net [add_buffer clk_bx_branch_$group $trunk_cell {*}$place $source]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch_net
    }
    puts [format "branch %-40s %-5s %4d sinks" $group [dict get $group_sides $group] [llength $pins]]
}
if {[llength [$clock_net getITerms]] != 1} {
    utl::error FLW 13 "clk_bx still drives [llength [$clock_net getITerms]] pins besides the root"
}

# Non-default rule
# Double width and spacing on the trunk's layers. OpenROAD has no layer
# range for single nets, so the router's clock range (met3 to met5, set at
# placement) still applies. The root's own net only joins the branch
# buffers beside it in the south band, where the rule's spacing made the
# global router overflow, so it has none.
create_ndr -name clock_trunk -width {li1:met3 *1 met4:met5 *2} -spacing {li1:met3 *1 met4:met5 *2}
set trunk_count 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clk_bx_* $name] && ![string match clk_bx_branch_* $name] && $name ne "clk_bx_root_clock"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_count
    }
}
puts "trunk nets with the rule: $trunk_count"

# Buffer positions
foreach inst [$block getInsts] {
    if {[string match clk_bx_* [$inst getName]]} {
        set box [$inst getBBox]
        puts [format "%-28s %-28s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
            [to_microns [$box xMin]] [to_microns [$box yMin]]]
    }
}
check_placement -verbose

write_db $build/4_1_htree.odb
