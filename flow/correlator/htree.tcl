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
# Everything on clk_bx apart from the partitions hangs from the trunk point
# on its side: west of the array (input region, strip, SRAMs, ring node),
# in the spine (stations) or east of it (output region). Within a side each
# unit gets a branch of its own, so that cts.tcl can balance it alone. The
# clock pins of each SRAM and every clock gate are branches too, since the
# tree builder balances neither macros nor gated nets against plain flops.
# With the eight SRAM pins on one branch, its two leaf nets spanned the die
# and the pins saw 0.74 ns of slew at ss.
proc sink_group {inst side} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sky130_sram_* $master]} {
        return [lindex [split $name /] 0]_clocks
    }
    if {[string match *dlclkp* $master]} {
        return gate_[string map {/ _} [regsub {/u_cell$} $name ""]]
    }
    if {[regexp {^(u_sram\d+)/access_read_data} $name -> unit]} {
        return ${unit}_port0
    }
    foreach {pattern group} {u_events/* events u_station_north/*_half* station_north_words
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
    set group [sink_group $inst $side]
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

# Branches of the top's own trees
# Registers on either side of a partition boundary take their clock from
# that partition column's split buffer, so that the two clocks of each
# boundary path share the trunk down to the column and only the tap and the
# local trees see on-chip variation apart. These are the west words, the
# stations' halves of the east words, the stations' split of the west
# results and the output region. The other west groups hang from the root
# and the rest of the spine from the array centre. cts.tcl builds the trees
# below the branches.
set branch_sources [list west $root_net spine $centre_net east [dict get $arm_ends east]]
set column_sources [list events [dict get $arm_ends west] \
    station_north_results [dict get $arm_ends west] station_south_results [dict get $arm_ends west] \
    station_north_words [dict get $arm_ends east] station_south_words [dict get $arm_ends east]]
dict for {group pins} $groups {
    if {[dict exists $column_sources $group]} {
        set source [dict get $column_sources $group]
    } else {
        set source [dict get $branch_sources [dict get $group_sides $group]]
    }
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
        }
    }
    set branch_net [add_buffer clk_bx_branch_$group $trunk_cell [to_microns $x] [to_microns $y] $source]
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
