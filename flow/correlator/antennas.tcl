# Correlator antenna repair on the global route, sourced by route.tcl

set block [ord::get_db_block]
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set diode_limit 4

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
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

proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::diode_cell} {
            incr count
        }
    }
    return $count
}

# Gate area by master and pin, and the partitions' pin-layer metal
# The database keeps the pins' antenna models where Tcl cannot read them, so
# the areas come from the LEF files that the database was built from: the
# kit's cells and the run-time copies of the SRAM and partition views.
source flow/common/partition_antennas.tcl
read_antenna_lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    {*}[glob $build/views/*.lef]]

proc gate_area {master pin} {
    return [lef_gate_area $master $pin]
}

# Diodes for a ratio
# Past 0.0225 um2 of diffusion the kit's diode curves rise by 400 for every
# um2 on met1 to met5 (side area, from 2,609) and by 36 on the vias (gate
# area, from 6.81), and a diode_2 has 0.4347 um2. A required ratio above the
# curve's start means that the gate already sees diffusion (a driver or a
# diode), which is taken off what is needed. The cumulative rules are left
# to one diode a round.
proc diodes_needed {ratio required kind} {
    switch $kind {
        "Side area" { lassign {2609.0 400.0} start slope }
        "Gate area" { lassign {6.81 36.0} start slope }
        default { return 1 }
    }
    set margin [expr {1.0 + $::antenna_margin / 100.0}]
    set needed [expr {max(0.0, $ratio * $margin - $start) / $slope + 0.0225}]
    if {$required > $start} {
        set needed [expr {$needed - (($required - $start) / $slope + 0.0225)}]
    }
    return [expr {max(1, int(ceil($needed / 0.4347)))}]
}

# Diodes by pin, the most that any of its layers needs
proc pin_needs {violations} {
    set needs {}
    foreach violation $violations {
        lassign $violation pin ratio required kind
        set count [diodes_needed $ratio $required $kind]
        if {![dict exists $needs $pin] || [lindex [dict get $needs $pin] 0] < $count} {
            dict set needs $pin [list $count $ratio $kind $required]
        }
    }
    return $needs
}

# Diodes are placed at their gate and legalised with every other cell
# locked. repair_antennas -diode_only, tried here first, put up to 30 diodes
# on nets that one diode fixes, and its legaliser moves the neighbours too.
set diode_number 0
proc add_diodes {needs} {
    global block diode_cell diode_number
    set master [[ord::get_db] findMaster $diode_cell]
    set nets {}
    set added 0
    dict for {pin need} $needs {
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin eq "" || $sta_pin eq "NULL"} {
            utl::error FLW 64 "antenna pin $pin is not in the design"
        }
        set iterm [sta::sta_to_db_pin $sta_pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [beside_pin $iterm] x y
        } else {
            lassign [pin_xy $iterm] x y
        }
        for {set copy 0} {$copy < [lindex $need 0]} {incr copy} {
            incr diode_number
            set diode [odb::dbInst_create $block $master antenna_diode_$diode_number]
            $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect [$iterm getNet]
            incr added
        }
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    return [list $added [dict values $nets]]
}

# Pins over the ratio
# Returns {pin ratio required kind} for every pin and layer whose ratio,
# raised by margin percent, reaches its required ratio, and sets
# antenna_nets_over to the nets over the ratio without margin. The ratios
# are check_antennas' own, with the partitions' stated pin-layer metal
# added (flow/common/partition_antennas.tcl). Its verbose report holds
# every net, so that the global route can be judged with a margin:
# detailed routing found 93 nets over the ratio after a global route with
# none.
proc antenna_violations {file margin} {
    set rows [antenna_report_rows $file]
    set scale [expr {1.0 + $margin / 100.0}]
    set found {}
    foreach row $rows {
        lassign $row net pin layer kind ratio required violated
        if {$violated || ($margin > 0 && $required > 0.0 && $ratio * $scale >= $required)} {
            lappend found [list $pin $ratio $required $kind]
        }
    }
    set ::antenna_nets_over [llength [violating_nets $rows]]
    return $found
}

# Jumpers
# Every net that an edit below changes is routed again from scratch and
# loses its jumpers, so they are inserted again after each edit.
proc jumpers {report} {
    repair_antennas $::diode_cell -jumper_only -iterations 2 -ratio_margin $::antenna_margin
    return [antenna_violations $::reports/$report $::antenna_margin]
}

# The cells placed before a round are locked while its new cells are
# legalised, so that only the new ones move.
proc legalise_new_cells {placed_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
}

proc placed_cells {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] 1
    }
    return $placed
}

# Buffers at gates
# A gate that would need more than diode_limit diodes gets a buffer beside
# it, which takes the long wire on its larger gate and leaves the old gate on
# a short net. The buffer is the smallest of buf_4, buf_8 and buf_16 whose
# gate would need at most one diode at twice the ratio scaled by the gate
# areas, since the other gates of the net and the buffer's own wire change
# the ratio too. A gate that is still over the ratio after a round gave it
# diodes, and whose check sees no diffusion yet, takes a buffer too: a diode
# beside a partition pin met the net above the violating layer. Clock nets
# take diodes only, since a buffer would move the clock. Every other gate
# gets its diodes. Returns the nets that changed.
set buffer_cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16}
set antenna_buffers {}
set diode_pins {}
proc antenna_round {round violations} {
    global buffer_cells antenna_buffers diode_limit diode_pins
    set placed_before [placed_cells]
    set changed {}
    set buffers 0
    set diode_needs {}
    dict for {pin need} [pin_needs $violations] {
        lassign $need count ratio kind required
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
        set net [$iterm getNet]
        set unseen [expr {[dict exists $diode_pins $pin] && $required <= 400.0}]
        if {($count <= $diode_limit && !$unseen) || $kind ne "Side area"
                || [$net getSigType] eq "CLOCK" || [string match *clk* [$net getName]]} {
            dict set diode_needs $pin $need
            continue
        }
        set area [gate_area [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        foreach cell $buffer_cells {
            set buffer_area [gate_area $cell A]
            if {[diodes_needed [expr {2.0 * $ratio * $area / $buffer_area}] 400.0 "Side area"] <= 1} {
                break
            }
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set location [beside_pin $iterm]
        } else {
            set location [pin_xy $iterm]
        }
        dict set changed [$net getName] $net
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
            -buffer_name antenna_buffer -net_name antenna_net
        dict set changed [[$iterm getNet] getName] [$iterm getNet]
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                lappend antenna_buffers [list [$driver getInst] $iterm]
            }
        }
        incr buffers
    }
    lassign [add_diodes $diode_needs] diodes nets
    foreach pin [dict keys $diode_needs] {
        dict set diode_pins $pin 1
    }
    foreach net $nets {
        dict set changed [$net getName] $net
    }
    legalise_new_cells $placed_before
    puts "antennas: round $round, $buffers buffers at gates, $diodes diodes on [llength $nets] nets"
    return [dict values $changed]
}

# Rounds on the global route
# Each round takes what the last check found, up to four rounds.
proc global_rounds {first last} {
    set violations [jumpers 5_1_antennas_$first.rpt]
    for {set round $first} {[llength $violations] > 0 && $round <= $last} {incr round} {
        global_route -start_incremental
        antenna_round $round $violations
        global_route -end_incremental -congestion_report_file $::reports/5_1_congestion_antennas_$round.rpt
        set violations [jumpers 5_1_antennas_[expr {$round + 1}].rpt]
    }
    return $violations
}
set violations [global_rounds 1 4]

set farthest 0.0
foreach pair $antenna_buffers {
    lassign $pair buffer iterm
    lassign [pin_xy [$buffer findITerm A]] x1 y1
    lassign [pin_xy $iterm] x2 y2
    set farthest [expr {max($farthest, abs($x1 - $x2) + abs($y1 - $y2))}]
}
puts [format "antennas: %d buffers, at most %.1f um from their gates" [llength $antenna_buffers] $farthest]

# Timing with the buffers
# Hold and setup are repaired again only where the buffers broke them, and
# two more rounds then take the antennas of the repair's own cells.
estimate_parasitics -global_routing
report_stage 5_1_antennas
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
if {$hold < 0.0 || $setup < 0.0} {
    set placed_before [placed_cells]
    global_route -start_incremental
    if {$setup < 0.0} {
        repair_timing -setup -skip_last_gasp -skip_buffer_removal
    }
    if {$hold < 0.0} {
        repair_timing -hold -hold_margin 0.05
    }
    legalise_new_cells $placed_before
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_antenna_timing.rpt
    set violations [global_rounds 5 6]
    estimate_parasitics -global_routing
    report_stage 5_1_antenna_timing
}
puts "antennas: [diode_count] diodes after global routing, [llength $violations] pins still over the ratio"
