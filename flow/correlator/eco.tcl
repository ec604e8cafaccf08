# Correlator post-route stage: what routing leaves to mend, with no clock cell added or moved

set build $::env(BUILD_DIR)
read_db $build/5_route.odb
source flow/correlator/libraries.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/common/report_stage.tcl
source flow/common/held_routing.tcl
set ::clock_tree_built 1
read_sdc flow/correlator/correlator.sdc
set_propagated_clock [all_clocks]
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met5 -clock met3-met5
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Parasitics
# Sign-off extracts each corner with the kit's own rules (maximum at ss,
# minimum at ff), which gave SRAM clock pins a third more slew than the
# flow's nominal extraction. The ECO judges its edits on the same rules,
# extracted in a session of its own (extract.tcl).
proc extract_corners {} {
    global build
    write_db $build/5_3_eco_extract.odb
    exec env EXTRACT_DB=$build/5_3_eco_extract.odb EXTRACT_PREFIX=$build/5_3_eco \
        openroad -threads 4 -no_init -exit flow/correlator/extract.tcl > $build/logs/5_3_eco_extract.log 2>@1
    file delete $build/5_3_eco_extract.odb
    foreach corner {ss ff} {
        read_spef -corner $corner $build/5_3_eco_$corner.spef
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Macro outlines, widened by the keep-out that repeaters must respect
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[microns [$box xMin]] - 5}] [expr {[microns [$box yMin]] - 5}] \
            [expr {[microns [$box xMax]] + 5}] [expr {[microns [$box yMax]] + 5}]]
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

# Shortest path clear of the macros
# A breadth-first search on a grid of grid_step um over the die, with the
# macros' widened outlines blocked. The ends themselves may lie in a keep-out.
set grid_step 10.0
set die [$block getDieArea]
set grid_columns [expr {int([microns [$die xMax]] / $grid_step) + 1}]
set grid_rows [expr {int([microns [$die yMax]] / $grid_step) + 1}]
proc clear_path {x1 y1 x2 y2} {
    global grid_step grid_columns grid_rows
    set start [expr {int($x1 / $grid_step) + int($y1 / $grid_step) * $grid_columns}]
    set goal [expr {int($x2 / $grid_step) + int($y2 / $grid_step) * $grid_columns}]
    set previous [lrepeat [expr {$grid_columns * $grid_rows}] -1]
    lset previous $start $start
    set queue [list $start]
    set head 0
    while {$head < [llength $queue]} {
        set cell [lindex $queue $head]
        incr head
        if {$cell == $goal} {
            break
        }
        set column [expr {$cell % $grid_columns}]
        set row [expr {$cell / $grid_columns}]
        foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
            set c [expr {$column + $dc}]
            set r [expr {$row + $dr}]
            if {$c < 0 || $r < 0 || $c >= $grid_columns || $r >= $grid_rows} {
                continue
            }
            set next [expr {$c + $r * $grid_columns}]
            if {[lindex $previous $next] >= 0} {
                continue
            }
            if {$next != $goal && [over_macro [expr {($c + 0.5) * $grid_step}] [expr {($r + 0.5) * $grid_step}]]} {
                continue
            }
            lset previous $next $cell
            lappend queue $next
        }
    }
    if {[lindex $previous $goal] < 0} {
        utl::error FLW 41 "no path clear of the macros from $x1 $y1 to $x2 $y2"
    }
    set path {}
    for {set cell $goal} {$cell != $start} {set cell [lindex $previous $cell]} {
        lappend path [list [expr {($cell % $grid_columns + 0.5) * $grid_step}] [expr {($cell / $grid_columns + 0.5) * $grid_step}]]
    }
    lappend path [list $x1 $y1]
    return [lreverse $path]
}

# A point just outside the macro edge that holds a pin
proc beside_pin {iterm} {
    lassign [pin_xy $iterm] x y
    set box [[$iterm getInst] getBBox]
    set gaps [list [expr {$x - [microns [$box xMin]]}] [expr {[microns [$box xMax]] - $x}] \
        [expr {$y - [microns [$box yMin]]}] [expr {[microns [$box yMax]] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
        0 { return [list [expr {[microns [$box xMin]] - 4}] $y] }
        1 { return [list [expr {[microns [$box xMax]] + 4}] $y] }
        2 { return [list $x [expr {[microns [$box yMin]] - 4}]] }
        3 { return [list $x [expr {[microns [$box yMax]] + 4}]] }
    }
}

# Edits
# Each edit is an insert_buffer at a chosen point. insert_buffer appends a
# number to the cell and net names that it is given. Before a round, every
# cell's place and every net's pins are noted, so that afterwards the nets
# whose pins changed or moved, whatever made the change, lose their wires.
proc add_buffer {kind cell net_name loads x y} {
    global block
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $loads -location [list $x $y] \
        -buffer_name eco_$kind -net_name eco_${kind}_net
    return [[driver_of [[sta::sta_to_db_pin [sta::find_pin [lindex $loads 0]]] getNet]] getInst]
}

# A one-input buffer taken out by hand: its loads move to its input net.
# remove_buffers took out more buffers than it was given here, and stopped
# global routing (GRT-0703).
proc bypass_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach net [list $input_net $output_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

proc inst_place {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc snapshot {} {
    global block before_insts before_nets
    set before_insts {}
    set before_nets {}
    foreach inst [$block getInsts] {
        dict set before_insts [$inst getName] [inst_place $inst]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before_nets [$net getName] [net_pins $net]
        }
    }
}

# Route the edits
# The cells that the round left as they were are locked while the new and
# resized ones are legalised, so that only those move.
# The nets that lost their wires get guides from a global route with every
# other net held, so the rest keep theirs. The stage opens no incremental
# global route, whose end destroyed the wires of 111 nets round one round's
# edits. Every detailed route is capped at route_iterations: an uncapped
# one held a last met1 short for over two hours. The nets under markers, or
# without a wire, that a round leaves lose their wires in the next round.
set route_iterations 24
proc route_edits {round carried} {
    global block reports before_insts before_nets
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_place $inst]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [inst_place $inst]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set changed [$net getName] $net
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net])} {
            dict set changed $name $net
        }
    }
    dict for {name net} $carried {
        dict set changed $name $net
    }
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO round $round: [dict size $changed] nets routed again, [dict size $carried] of them under markers"

    # A round that adds buffers takes a plain detailed route, which can move
    # their neighbours: in the spine stations a held pass left 19 markers
    # beside the slow-net buffers, and each further attempt left as many and
    # new nets over the antenna ratio. A round of diodes alone is routed
    # with every other net held, since a diode beside its gate needs only
    # its own net.
    set buffers 0
    foreach inst [$block getInsts] {
        if {![dict exists $before_insts [$inst getName]] && [[$inst getMaster] getName] ne $::diode_cell} {
            incr buffers
        }
    }
    # The other nets are held only while the edited ones get their guides,
    # and the raised clock nets get theirs first, alone, from met3 up.
    if {[dict size $::raised_clocks]} {
        hold_nets $::raised_clocks
        set_routing_layers -signal met3-met5 -clock met3-met5
        global_route -allow_congestion -congestion_report_file $reports/5_3_eco_congestion_${round}_clocks.rpt
        set_routing_layers -signal met1-met5 -clock met3-met5
        release_nets
    }
    if {$buffers || [dict size $::raised_clocks]} {
        hold_nets $changed
        global_route -allow_congestion -congestion_report_file $reports/5_3_eco_congestion_$round.rpt
        release_nets
        set ::last_drc_report $reports/5_3_eco_drc_$round.rpt
        detailed_route -output_drc $::last_drc_report -droute_end_iter $::route_iterations -verbose 1
        puts "ECO round $round: plain route for $buffers new buffers and [dict size $::raised_clocks] raised clock nets, [drt::detailed_route_num_drvs] router markers"
        return
    }
    set markers [held_pass $changed $round]

    # Both nets of each marker that the held pass leaves, mostly a new net
    # and a held one beside a new cell's pin, lose their wires and are
    # routed once more, everything else held. From the second attempt on,
    # so do the nets of every cell within 3 um of a marker.
    for {set attempt 1} {$markers && $attempt <= 4} {incr attempt} {
        set marked [marker_nets $::last_drc_report]
        if {$attempt > 1} {
            set marked [dict merge $marked [marker_surroundings $::last_drc_report 3.0]]
        }
        foreach net [dict values $marked] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set markers [held_pass $marked ${round}_markers$attempt]
    }
    if {$markers} {
        set ::last_drc_report $reports/5_3_eco_drc_${round}_cleanup.rpt
        detailed_route -output_drc $::last_drc_report -droute_end_iter $::route_iterations -verbose 1
        puts "ECO round $round: cleanup pass, [drt::detailed_route_num_drvs] router markers"
    }
}

# Pin access is found before the nets are held, as the router's update of
# access points stops on special nets. The nets are routed as in the
# chamber mask ECO.
proc held_pass {nets label} {
    global reports
    pin_access
    set ::last_drc_report $reports/5_3_eco_drc_$label.rpt
    lassign [route_held $nets $reports/5_3_eco_congestion_$label.rpt $::last_drc_report $::route_iterations] held markers fresh kept
    puts "ECO round $label: held pass on [dict size $nets] nets ($fresh routed globally, $kept on their own guides), $held held, $markers router markers"
    return $markers
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
                && [$net getITermCount] + [$net getBTermCount] > 1} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Signal nets named by the markers of a router report
# A marker between cells or power shapes alone carries nothing and is only
# counted. A line that does not parse, or a net name that the database does
# not hold, stops the stage.
proc marker_nets {file} {
    global block
    set nets {}
    set bare 0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set found 0
            foreach {whole name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL"} {
                    utl::error FLW 44 "marker net $name of $file is not in the design"
                }
                if {![$net isSpecial]} {
                    dict set nets [$net getName] $net
                    set found 1
                }
            }
            if {!$found} {
                incr bare
            }
        } elseif {![regexp {^(violation type: .*|\s*comment:.*|\s*bbox = .*|\s*)$} $line]} {
            utl::error FLW 45 "unread line in $file: $line"
        }
    }
    close $handle
    puts "$file: [dict size $nets] signal nets under markers, $bare markers without one"
    return $nets
}

# Signal nets of the cells within a margin (um) of a router report's markers
proc marker_surroundings {file margin} {
    global block
    set boxes {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
                ord::microns_to_dbu $value
            }]
        }
    }
    close $handle
    if {![llength $boxes]} {
        utl::error FLW 46 "$file has no marker box"
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach marker $boxes {
            lassign $marker x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                        dict set nets [$net getName] $net
                    }
                }
                break
            }
        }
    }
    return $nets
}

# Pins over the slew and load limits, with their iterms
# Each line of the violator report is read, and a line that does not parse
# stops the stage.
proc limit_violators {slew_limit} {
    global reports
    set file $reports/5_3_eco_limits.rpt
    set_max_transition $slew_limit [current_design]
    report_check_types -max_slew -max_capacitance -violators -scenes ss > $file
    set pins {}
    set section ""
    foreach line [split [read [open $file]] \n] {
        if {[regexp {^max (slew|capacitance)} $line -> section]} {
            continue
        }
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $line -> pin]} {
            set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
            if {![catch {$iterm getInst}]} {
                dict set pins $pin [list $section $iterm]
            }
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 40 "unread line in $file: $line"
        }
    }
    set_max_transition 0.75 [current_design]
    return $pins
}

# Antenna violations as a list of {net pin ratio required_ratio}
# The ratios are check_antennas' own, with the partitions' stated pin-layer
# metal added (flow/common/partition_antennas.tcl).
source flow/common/partition_antennas.tcl
read_antenna_lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    {*}[glob $build/views/*.lef]]
proc antenna_violations {round} {
    global reports
    set rows [antenna_report_rows $reports/5_3_eco_antennas_$round.rpt]
    set found {}
    foreach row $rows {
        lassign $row net pin layer kind ratio required violated
        if {$violated} {
            lappend found [list $net $pin $ratio $required]
        }
    }
    puts "ECO round $round: [llength [violating_nets $rows]] nets over the antenna ratio"
    return $found
}

# Antennas
# What the route stage leaves over the ratio is mended here. A gate with no
# diffusion on the breaking layer gets a diode beside it, which raises its
# limit from 400 to about 2,770. A gate whose limit is already raised by a
# diode or a driver can only be helped by more gate area, since the ratio
# of a long met3 to met5 wire reaches past the diode curve's last point
# (11,600). The wire's far end then goes into a buf_8 (0.74 um2 of gate)
# beside the gate, and the old gate moves onto a short net. The SRAMs' and
# partitions' inputs, at 0.06 um2, always take such a buffer. Clock nets
# take diodes only, as many as their ratio needs, since a buffer would
# change the tree. The diodes are placed here and legalised with everything
# else locked: the 101 diodes that repair_antennas placed moved their
# neighbours and left the router 3,493 markers to clear.
set antenna_cell sky130_fd_sc_hd__buf_8
set diode_cell sky130_fd_sc_hd__diode_2
set diode_count 0
proc add_diode {iterm count} {
    global block diode_cell diode_count
    lassign [pin_xy $iterm] x y
    for {set copy 0} {$copy < $count} {incr copy} {
        incr diode_count
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] eco_diode_$diode_count]
        $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect [$iterm getNet]
    }
}

proc fix_antennas {violations} {
    global antenna_cell
    set buffers 0
    set diodes 0
    set done {}
    foreach violation $violations {
        lassign $violation net_name pin ratio required
        if {[dict exists $done $pin]} {
            continue
        }
        dict set done $pin 1
        # A buffer that the round has already taken out leaves its pin behind
        # in the report; its net is checked again in the next round.
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin eq "" || $sta_pin eq "NULL"} {
            puts "antenna pin $pin: no longer in the design"
            continue
        }
        set iterm [sta::sta_to_db_pin $sta_pin]
        set clock [expr {[[$iterm getNet] getSigType] eq "CLOCK"}]
        set macro [[[$iterm getInst] getMaster] isBlock]

        # Diffusion area for the ratio on the diode curve, 0.4347 um2 a diode
        set area [expr {max(0.0, $ratio * 1.1 - 2609.0) / 400.0 + 0.0225}]
        set count [expr {max(1, int(ceil($area / 0.4347)))}]

        if {$clock || (!$macro && $required <= 400.0 && $ratio < 2600.0)} {
            add_diode $iterm $count
            incr diodes $count
        } elseif {$macro} {
            add_buffer antenna $antenna_cell [[$iterm getNet] getName] [list $pin] {*}[beside_pin $iterm]
            incr buffers
        } else {
            add_buffer antenna $antenna_cell [[$iterm getNet] getName] [list $pin] {*}[pin_xy $iterm]
            incr buffers
        }
    }
    dict incr ::edits "antenna diodes" $diodes
    dict incr ::edits "antenna buffers" $buffers
    puts "antennas: $buffers buffers, $diodes diodes"
}

# Partition scan wires
# The scan stage plans them with their repeaters. Here their delay at ss
# from the partition pin to the port's buffer is only reported, against
# the 1.8 ns that the partitions' budget leaves them.
proc scan_wire_delays {} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "matcher"} {
            continue
        }
        regexp {(\d+)$} [$inst getName] -> chain
        set port_driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        set delay 0.0
        foreach edge {rise fall} {
            set arrival_port [get_property [sta::find_pin [[$port_driver getInst] getName]/X] arrival_max_$edge]
            set arrival_pin [get_property [sta::find_pin [$inst getName]/scan_out] arrival_max_$edge]
            set delay [expr {max($delay, $arrival_port - $arrival_pin)}]
        }
        puts [format "scan_out\[%s\]: %.3f ns from the partition pin at ss" $chain $delay]
    }
}

# Slow nets
# A signal net with a logic input within 10% of the slew limit gets a buf_8
# halfway along the shortest path clear of the macros from its driver to
# those inputs, which then drives them. repair_design, tried here first,
# found such pins but left the worst of them at 0.755 ns: it had no
# parasitics for the nets that the ECO had cut (EST-0027). Clock nets and
# the planned scan wires are left alone, so the tree stays as built.
proc planned_scan_wire {net} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    return [expr {[string match scan_wire* [$inst getName]]
        || ([[$inst getMaster] getName] eq "matcher" && [[$driver getMTerm] getName] eq "scan_out")}]
}

proc slow_nets {violators} {
    global diode_cell
    set nets {}
    dict for {pin violation} $violators {
        lassign $violation section iterm
        set net [$iterm getNet]
        if {$section ne "slew" || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $diode_cell
                || [$net getSigType] eq "CLOCK" || [driver_of $net] eq ""} {
            continue
        }
        if {[planned_scan_wire $net]} {
            puts "slow net [$net getName]: a planned scan wire, left as it is"
            continue
        }
        dict lappend nets [$net getName] $pin
    }
    return $nets
}

set split_cell sky130_fd_sc_hd__buf_8
proc split_slow_nets {nets} {
    global block split_cell
    dict for {name pins} $nets {
        set net [$block findNet $name]
        lassign [pin_xy [driver_of $net]] driver_x driver_y
        set load_x 0.0
        set load_y 0.0
        foreach pin $pins {
            lassign [pin_xy [sta::sta_to_db_pin [sta::find_pin $pin]]] x y
            set load_x [expr {$load_x + $x / [llength $pins]}]
            set load_y [expr {$load_y + $y / [llength $pins]}]
        }

        # Inputs on two sides of a macro average to a point over it, so the
        # path goes to the input nearest that point.
        set nearest ""
        foreach pin $pins {
            lassign [pin_xy [sta::sta_to_db_pin [sta::find_pin $pin]]] x y
            set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $x $y]
            }
        }
        set path [clear_path $driver_x $driver_y {*}[lrange $nearest 1 2]]
        add_buffer split $split_cell $name $pins {*}[lindex $path [expr {[llength $path] / 2}]]
        puts "slow net $name: [llength $pins] inputs behind a buffer"
        dict incr ::edits "slow-net buffers"
    }
}

# Macro outputs
# An SRAM or partition output whose net breaks 80% of the slew limit or
# the pin's load limit at ss gets a buffer beside its pin.
set output_cell sky130_fd_sc_hd__buf_8
proc buffer_macro_outputs {violators} {
    global output_cell
    set buffered {}
    dict for {pin violation} $violators {
        lassign $violation section iterm
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock] || [dict exists $buffered [$net getName]]
                || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        dict set buffered [$net getName] 1
        add_buffer output $output_cell [$net getName] $loads {*}[beside_pin $driver]
        puts "macro output [[$driver getInst] getName]/[[$driver getMTerm] getName]: $section, buffered at the pin"
        dict incr ::edits "macro output buffers"
    }
}

# Clock sinks far from their leaf
# The tree builder can hang a flop on a leaf whose driver and other sinks
# stand far away: on the top of 1ea8538 it put u_lookup1/bank by its SRAM
# on a leaf of 15 flops in the configuration bank, 450 um off, which gave
# it 186.6 ps of clock slew at tt against 150 ps even with the leaf routed
# on met3 and met4. A flop more than leaf_reach um from its leaf driver
# moves to the nearest leaf that is under half as far, of its own tree or,
# where its tree is not behind a clock gate, of any other tree that is not
# either and comes from the same clock pin. A tree is the set of leaves
# that reach one net through the builder's own clkbuf cells.
set leaf_reach 200.0
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The clock pin behind a tree's root, through buffers only, or "" behind a gate
proc root_source {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::clock_buffer_masters} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc move_far_sinks {} {
    global block leaf_reach
    set ::clock_buffer_masters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master] || [string match *clkdlybuf* $master] || [string match sky130_fd_sc_hd__buf_* $master]} {
            lappend ::clock_buffer_masters $master
        }
    }
    set ::clock_buffer_masters [lsort -unique $::clock_buffer_masters]
    set leaves {}
    foreach net [$block getNets] {
        set driver [driver_of $net]
        if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            set root [tree_root $net]
            dict set leaves [$net getName] [list $net [pin_xy $driver] [$root getName] [root_source $root] $sinks]
        }
    }
    set moved 0
    dict for {name leaf} $leaves {
        lassign $leaf net origin root source sinks
        foreach iterm $sinks {
            lassign [pin_xy $iterm] x y
            set reach [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
            if {$reach <= $leaf_reach} {
                continue
            }
            set best ""
            dict for {other candidate} $leaves {
                lassign $candidate other_net other_origin other_root other_source
                if {$other eq $name || !($other_root eq $root || ($source ne "" && $other_source eq $source))} {
                    continue
                }
                set distance [expr {abs($x - [lindex $other_origin 0]) + abs($y - [lindex $other_origin 1])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $other_net]
                }
            }
            if {$best eq "" || [lindex $best 0] >= $reach / 2.0} {
                continue
            }
            $iterm disconnect
            $iterm connect [lindex $best 1]
            incr moved
            puts [format "clock sink %s/CLK: %.0f um from its leaf %s, moved to %s at %.0f um" \
                [[$iterm getInst] getName] $reach $name [[lindex $best 1] getName] [lindex $best 0]]
        }
    }
    dict incr ::edits "clock sinks moved" $moved
    return $moved
}

# Clock leaves on the low layers
# The route stage gives most leaf clock nets guides on met1 and met2, and on
# the top of 441a647 one leaf, clknet_3_6_0_clk_bx_branch_input_clock, ran
# 922 um there to a sink 450 um from the rest and gave 218 ps of clock slew
# at tt against the 150 ps limit. A clock net with more than low_clock_reach
# um of met1 and met2 wire loses its wires in the first round and is routed
# again on guides from met3 to met5, which have about a fifth of the
# resistance a micron.
set low_clock_reach 400.0
proc low_clock_nets {} {
    global block low_clock_reach
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set low 0
        foreach shape [net_shapes $net] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer in {met1 met2}} {
                set low [expr {$low + max($x2 - $x1, $y2 - $y1) - min($x2 - $x1, $y2 - $y1)}]
            }
        }
        if {[microns $low] > $low_clock_reach} {
            puts [format "clock net %s: %.0f um on met1 and met2, routed again from met3" [$net getName] [microns $low]]
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Rounds
# What routing leaves is mended in rounds on the extracted result of the
# round before: slow signal nets, macro outputs, hold and antennas. No clock
# cell is added, moved or resized here. repair_timing sees no parasitics on
# the nets that it creates itself, so it keeps 0.05 ns of margin. It runs
# whenever the worst hold slack is under hold_floor: one stage run ended at
# +0.003 ns, which a picosecond of difference in sign-off's own timing
# would break.
set hold_floor 0.01
set edits {}
set last_drc_report $reports/5_2_route_drc.rpt
extract_corners
report_stage 5_3_eco_before
scan_wire_delays
set raised_clocks [low_clock_nets]
for {set round 1} {$round <= 6} {incr round} {
    set unrouted [unrouted_nets]
    puts "ECO round $round: [dict size $unrouted] nets without a wire"
    set carried [dict merge [marker_nets $last_drc_report] $unrouted]
    set antennas [antenna_violations $round]
    set hold [tcl::mathfunc::min {*}[lmap corner {ss ff} {sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
    set output_violators [limit_violators 0.6]
    set slow_nets [slow_nets [limit_violators 0.675]]
    if {![dict size $raised_clocks] && ![dict size $carried] && ![llength $antennas] && $hold >= $hold_floor && ![dict size $slow_nets]} {
        set outputs 0
        dict for {pin violation} $output_violators {
            set driver [driver_of [[lindex $violation 1] getNet]]
            if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
                incr outputs
            }
        }
        if {!$outputs} {
            break
        }
    }
    snapshot
    if {$round == 1} {
        move_far_sinks
    }
    dict incr edits "clock nets raised" [dict size $raised_clocks]
    foreach net [dict values $raised_clocks] {
        odb::dbWire_destroy [$net getWire]
    }
    buffer_macro_outputs $output_violators
    split_slow_nets $slow_nets
    if {$hold < $hold_floor} {
        set cells_before [llength [$block getInsts]]
        repair_timing -hold -hold_margin 0.05
        dict incr edits "hold buffers" [expr {[llength [$block getInsts]] - $cells_before}]
    }
    fix_antennas $antennas
    route_edits $round $carried
    set raised_clocks {}
    extract_corners
    report_stage 5_3_eco_round_$round
    scan_wire_delays
}
set edit_report [open $reports/5_3_eco_edits.rpt w]
puts $edit_report "edits of the post-route stage, by class"
foreach class {"clock sinks moved" "clock nets raised" "slow-net buffers" "macro output buffers" "hold buffers" "antenna diodes" "antenna buffers"} {
    puts $edit_report [format "%-22s %5d" $class [expr {[dict exists $edits $class] ? [dict get $edits $class] : 0}]]
}
puts $edit_report "rounds run: [expr {$round - 1}]"
close $edit_report
puts [exec cat $reports/5_3_eco_edits.rpt]

# Result
set_max_transition 0.75 [current_design]
report_check_types -max_slew -max_capacitance -violators -scenes ss > $reports/5_3_eco_electrical.rpt
set antenna_count [llength [lsort -unique [lmap violation [antenna_violations final] {lindex $violation 0}]]]
report_stage 5_3_eco
set markers [llength [regexp -all -inline -line {^violation type} [read [open $last_drc_report]]]]
set unrouted [dict size [unrouted_nets]]
set summary [open $reports/5_3_eco_summary.rpt a]
puts $summary "$antenna_count nets over the antenna ratio"
puts $summary "$markers router markers"
puts $summary "$unrouted signal nets without a wire"
close $summary
if {$unrouted} {
    write_db $build/5_3_eco_open.odb
    utl::error FLW 47 "post-route: $unrouted signal nets without a wire"
}
write_db $build/5_3_eco.odb
