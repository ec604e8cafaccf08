# Correlator scan chains 4 to 7

set build $::env(BUILD_DIR)
read_db $build/3_place.odb
set block [ord::get_db_block]

# Clock of each scan flop
# The clock pin is traced back through buffers and clock gates to a port, so
# a flop behind a gate belongs to the clock at the gate's input.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 30 "clock net [$net getName] of [$flop getName] has no driver"
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            utl::error FLW 31 "clock of [$flop getName] passes [$driver getName], which is no buffer or clock gate"
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}

# Synchronisers
# Each first stage is followed in its chain by the second stage of the same
# synchroniser. Its output then reaches no other flop, and no chain can end
# on it, which the crossing check would reject.
set by_prefix {}
foreach flop $flops {
    set name [$flop getName]
    dict lappend by_prefix [string range $name 0 [string last / $name]] $flop
}
set second_stages {}
foreach flop $flops {
    set name [$flop getName]
    if {![string match */first_stage* $name]} {
        continue
    }
    set prefix [string range $name 0 [string last / $name]]
    set partners [lsearch -all -inline -exact -not [dict get $by_prefix $prefix] $flop]
    if {[llength $partners] != 1} {
        utl::error FLW 32 "synchroniser $prefix has [expr {[llength $partners] + 1}] flops"
    }
    dict set second_stages $flop [lindex $partners 0]
}

# Units to order: a flop, or a synchroniser's two stages, at the location of
# its first flop
set units {}
set clock_flops {}
foreach flop $flops {
    if {$flop in [dict values $second_stages]} {
        continue
    }
    set members [list $flop]
    if {[dict exists $second_stages $flop]} {
        lappend members [dict get $second_stages $flop]
    }
    set clock [clock_port $flop]
    foreach member $members {
        if {[clock_port $member] ne $clock} {
            utl::error FLW 33 "[$member getName] is not on $clock like [$flop getName]"
        }
    }
    lassign [$flop getLocation] x y
    dict lappend units $clock [list $x $y $members]
    dict incr clock_flops $clock [llength $members]
}
dict for {clock count} $clock_flops {
    puts "scan flops on $clock: $count"
}

# Split of the clk_bx flops
# Chain 6 takes the easternmost third: the output region, the spine stations
# and the east end of the input strip. The rest of the input region is cut
# at the height that leaves the north half to chain 4 and the south half to
# chain 5. Units are taken in order while they fit, so a synchroniser at a
# cut moves whole to the next chain and the counts stay within one.
proc take {units count} {
    set taken {}
    set rest {}
    foreach unit $units {
        set size [llength [lindex $unit 2]]
        if {$size <= $count} {
            lappend taken $unit
            incr count -$size
        } else {
            lappend rest $unit
        }
    }
    if {$count != 0} {
        utl::error FLW 34 "chain short by $count flops"
    }
    return [list $taken $rest]
}

set total [dict get $clock_flops clk_bx]
set size [expr {$total / 3}]
set extra [expr {$total % 3}]
lassign [take [lsort -integer -decreasing -index 0 [dict get $units clk_bx]] $size] chain_units(6) rest
lassign [take [lsort -integer -decreasing -index 1 $rest] [expr {$size + ($extra > 0)}]] chain_units(4) chain_units(5)
set chain_units(7) [dict get $units ring_clk]
array set chain_clock {4 clk_bx 5 clk_bx 6 clk_bx 7 ring_clk}

# Chain order
# Each chain starts at its scan_in pin and goes on to the nearest flop not
# yet taken, measured from the last flop placed in the chain.
proc pin_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc nearest_first {units location} {
    lassign $location x y
    set order {}
    while {[llength $units] > 0} {
        set best 0
        set best_distance {}
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set members [lindex $units $best 2]
        set units [lreplace $units $best $best]
        lappend order {*}$members
        lassign [[lindex $members end] getLocation] x y
    }
    return $order
}

foreach chain {4 5 6 7} {
    set order($chain) [nearest_first $chain_units($chain) [pin_location "scan_in\[$chain\]"]]
    set last [lindex $order($chain) end]
    if {[string match */first_stage* [$last getName]]} {
        utl::error FLW 35 "chain $chain ends on synchroniser stage [$last getName]"
    }
}

# Tie-offs
# The RTL holds scan_out[7:4] low through one tie cell and a buffer per
# port. The buffers go, then every tie net left without a load, and the tie
# cell once none of its outputs is connected.
set tie_nets {}
foreach chain {4 5 6 7} {
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        lappend tie_nets [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
    }
}
foreach net [lsort -unique $tie_nets] {
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] != 1} {
        continue
    }
    odb::dbNet_destroy $net
    set tie [lindex $cells 0]
    set outputs [lmap iterm [$tie getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}
    }]
    if {[lsearch -exact -not $outputs NULL] < 0} {
        puts "removed tie cell [$tie getName]"
        odb::dbInst_destroy $tie
    }
}

# Stitching
# Each scan port gets a buf_4 beside its pin, like the other top ports, and
# every flop's scan input takes the previous flop's output net.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set edge_offset [ord::microns_to_dbu 2.0]

proc port_buffer {name master} {
    global block edge_offset
    set buffer [odb::dbInst_create $block $master [string map {[ "" ] ""} $name]_buffer]
    lassign [pin_location $name] x y
    $buffer setLocation $x [expr {$y + $edge_offset}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

foreach chain {4 5 6 7} {
    set input_buffer [port_buffer "scan_in\[$chain\]" $buffer_master]
    [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set chain_net [odb::dbNet_create $block scan_in${chain}_buffered]
    [$input_buffer findITerm X] connect $chain_net

    foreach flop $order($chain) {
        [$flop findITerm SCD] connect $chain_net
        set chain_net [[$flop findITerm Q] getNet]
    }

    set output_buffer [port_buffer "scan_out\[$chain\]" $buffer_master]
    [$output_buffer findITerm A] connect $chain_net
    [$output_buffer findITerm X] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set ends($chain) [list $input_buffer $output_buffer]
}

# Partition scan wires
# A partition's scan_in and scan_out run from the south edge to the middle
# channel, 600 to 1,300 um round or over the partitions. The partitions'
# budgets leave the scan_out wire 1.8 ns at ss, and repair after global
# routing left up to eight small repeaters on a detour there, so the wire
# is planned now: the buffers that placement put on it go, and buf_12
# repeaters stand beside the partition pin and then at the farthest point
# outside the macros within scan_reach along an L-shaped path, upright leg
# first from the partition, so that the wire crosses the partition on
# met5. Later timing repair keeps them (-skip_buffer_removal).
set scan_reach 500.0
set scan_cell sky130_fd_sc_hd__buf_12

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] offset {-5 -5 5 5} {
            expr {[ord::dbu_to_microns $value] + $offset}
        }]
    }
}

proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc beside_pin {iterm} {
    lassign [pin_point $iterm] x y
    set box [[$iterm getInst] getBBox]
    set edges [list [expr {$x - [ord::dbu_to_microns [$box xMin]]}] [expr {[ord::dbu_to_microns [$box xMax]] - $x}] \
        [expr {$y - [ord::dbu_to_microns [$box yMin]]}] [expr {[ord::dbu_to_microns [$box yMax]] - $y}]]
    switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
        0 { return [list [expr {[ord::dbu_to_microns [$box xMin]] - 12}] $y] }
        1 { return [list [expr {[ord::dbu_to_microns [$box xMax]] + 4}] $y] }
        2 { return [list $x [expr {[ord::dbu_to_microns [$box yMin]] - 4}]] }
        3 { return [list $x [expr {[ord::dbu_to_microns [$box yMax]] + 4}]] }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Buffers from a driver to one load, in order
proc buffers_between {driver load} {
    set buffers {}
    set net [$driver getNet]
    while {$net ne [$load getNet]} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__*buf_* [[[$iterm getInst] getMaster] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [llength [$net getITerms]] != 2} {
            utl::error FLW 36 "no buffer chain from [[$driver getInst] getName] to [[$load getInst] getName]"
        }
        lappend buffers $next
        set net [[$next findITerm X] getNet]
    }
    return $buffers
}

proc bypass_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

proc plan_scan_wire {partition_pin port_buffer} {
    global scan_reach scan_cell
    set partition [$partition_pin getInst]
    set outgoing [$partition_pin isOutputSignal]
    if {$outgoing} {
        set buffers [buffers_between $partition_pin [$port_buffer findITerm A]]
    } else {
        set buffers [buffers_between [$port_buffer findITerm X] $partition_pin]
    }
    foreach buffer $buffers {
        bypass_buffer $buffer
    }

    # Points every 10 um, upright leg first from the partition
    lassign [beside_pin $partition_pin] x0 y0
    lassign [pin_point [$port_buffer findITerm [expr {$outgoing ? "A" : "X"}]]] x1 y1
    set points {}
    for {set step 0} {$step <= int(abs($y1 - $y0) / 10.0)} {incr step} {
        lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? 10.0 : -10.0) * $step}]]
    }
    for {set step 1} {$step <= int(abs($x1 - $x0) / 10.0)} {incr step} {
        lappend points [list [expr {$x0 + ($x1 > $x0 ? 10.0 : -10.0) * $step}] $y1]
    }

    # Farthest point outside the macros within reach, repeatedly
    set chosen [list 0]
    set reach_steps [expr {int($scan_reach / 10.0)}]
    while {[llength $points] - 1 - [lindex $chosen end] > $reach_steps} {
        set last [lindex $chosen end]
        set next ""
        for {set index [expr {$last + $reach_steps}]} {$index > $last} {incr index -1} {
            if {![over_macro {*}[lindex $points $index]]} {
                set next $index
                break
            }
        }
        if {$next eq ""} {
            for {set index [expr {$last + $reach_steps}]} {$index < [llength $points]} {incr index} {
                if {![over_macro {*}[lindex $points $index]]} {
                    set next $index
                    break
                }
            }
        }
        if {$next eq ""} {
            break
        }
        lappend chosen $next
    }

    # Repeaters, each inserted ahead of the last one placed
    if {$outgoing} {
        set load [$port_buffer findITerm A]
        set order [lreverse $chosen]
    } else {
        set load $partition_pin
        set order $chosen
    }
    set repeaters {}
    foreach index $order {
        set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
        insert_buffer -buffer_cell $scan_cell -load_pins [sta::find_pin $load_name] \
            -location [lindex $points $index] -buffer_name scan_wire -net_name scan_wire_net
        set repeater [[driver_of [$load getNet]] getInst]
        lappend repeaters $repeater
        set load [$repeater findITerm A]
    }
    puts [format "%s/%s: %d buffers taken out, %d repeaters over %.0f um" [$partition getName] \
        [[$partition_pin getMTerm] getName] [llength $buffers] [llength $repeaters] [expr {10.0 * ([llength $points] - 1)}]]
}

source flow/correlator/libraries.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "matcher"} {
        continue
    }
    regexp {(\d+)$} [$inst getName] -> chain
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    plan_scan_wire [$inst findITerm scan_out] [[driver_of [$out_port getNet]] getInst]
    plan_scan_wire [$inst findITerm scan_in] [[lindex [[$in_port getNet] getITerms] 0] getInst]
}

# Repair and legalization
# Most top flops sit hundreds of microns from the south edge, so the hops to
# and from the pins and between regions are long wires on flop outputs. They
# get buffers now, with the placement stage's margins, and any buffer that
# lands on a macro is moved off it first.
read_sdc flow/correlator/correlator.sdc
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met5 -clock met3-met5
set_wire_rc -signal -layers {met3 met4}
source flow/correlator/move_off_macros.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
move_off_macros
detailed_placement
check_placement -verbose
global_connect

# Chain lengths in wire, from pin to pin
foreach chain {4 5 6 7} {
    lassign $ends($chain) input_buffer output_buffer
    set length 0
    lassign [pin_location "scan_in\[$chain\]"] previous_x previous_y
    foreach inst [list $input_buffer {*}$order($chain) $output_buffer] {
        lassign [$inst getLocation] x y
        set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous_x $x
        set previous_y $y
    }
    lassign [pin_location "scan_out\[$chain\]"] x y
    set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    puts [format "scan chain %d: %-8s %4d flops, %6.0f um from pin to pin (Manhattan)" \
        $chain $chain_clock($chain) [llength $order($chain)] [ord::dbu_to_microns $length]]
}

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $build/3_scan.odb
write_verilog $build/3_scan.v
