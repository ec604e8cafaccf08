# Correlator placement

set build $::env(BUILD_DIR)
read_db $build/2_2_pdn.odb
source flow/correlator/libraries.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_sdc flow/correlator/correlator.sdc

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met5 -clock met3-met5

# Most top nets are long and leave the cells on met3 and met4, and those that
# cross a partition run on met5, so the estimates take met3 and met4 rather
# than the kit's met1.
set_wire_rc -signal -layers {met3 met4}

# Port buffers
# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# The port buffers are pinned beside their pins while the placer runs. Left
# free, each is pulled towards its loads, which for a chamber bit are a
# capture flop and eight delay-line entries, and some end up hundreds of
# microns away in an SRAM gap, with the port net running over the SRAMs.
set block [ord::get_db_block]
set die [$block getDieArea]
set offset [ord::microns_to_dbu 2.0]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [expr {min(max([$box xMin], [$die xMin] + $offset), [$die xMax] - $offset - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$die yMin] + $offset), [$die yMax] - $offset - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend port_buffers $buffer
}

# Global placement
# The units go to the regions that the floorplan gave them. Every top path
# runs from register to register or to a partition port within one unit or
# between neighbouring regions, so wirelength-driven placement serves.
# At a target density of 0.6 the band below the north SRAMs' read pins
# ended at 85 to 95% in 50 um bins once repair buffers and 621 antenna
# diodes had joined it, and detailed routing spent over an hour on met1
# shorts there. The input region is 15% full, so the target is 0.45 and
# each cell keeps two sites clear on either side.
global_placement -density 0.45 -pad_left 2 -pad_right 2
foreach buffer $port_buffers {
    $buffer setPlacementStatus PLACED
}

# The regions have done their work once the units are placed. The legalizer
# would keep every repair buffer out of them and shuffle the units inside, so
# they are removed before repair.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Electrical repair and legalization
# The reset and the scan controls, which reach thousands of flops, get their
# buffer trees here, once the loads are placed. A tree built before placement
# groups loads from all over the die under one buffer, and its wires then
# crowd the channels beside the SRAMs.
# Nets that pass a macro get buffers on Steiner points over it. Each such
# buffer is first moved straight out of the macro, 3 um past the edge and so
# clear of the cut rows, on the side where its nets are shortest, and the
# legalizer then only has to find a site nearby. The moves leave some slews
# long, so a second repair mends them. Both keep 10% of margin on slew and
# load for the routed wires.
source flow/correlator/move_off_macros.tcl

# conb_1 beside some cells breaks a diffusion rule (npc.2), so it keeps one
# site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
move_off_macros
detailed_placement

# Macro input drivers
# The SRAM and partition inputs carry only the assumed 0.06 um2 of gate
# area, and the last wire of a repaired net, often hundreds of microns
# long, needed up to 55 diodes there. Every such pin whose driver stands
# more than macro_input_reach away gets a buf_8 of its own 4 um outside the
# macro edge, so the long wire ends on 0.74 um2 of gate. A tied pin gets a
# tie cell of its own there instead. Later timing repair keeps its buffers
# (-skip_buffer_removal).
set macro_input_reach 100.0
set macro_input_cell sky130_fd_sc_hd__buf_8
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The lower left corner of a cell that stands distance outside the macro
# edge nearest to a pin. A cell left overlapping the macro is moved off it
# towards its driver by move_off_macros, which took some of these buffers
# 370 um from their pins.
proc outside_macro {iterm distance master} {
    lassign [pin_point $iterm] x y
    set box [[$iterm getInst] getBBox]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set edges [list [expr {$x - [ord::dbu_to_microns [$box xMin]]}] [expr {[ord::dbu_to_microns [$box xMax]] - $x}] \
        [expr {$y - [ord::dbu_to_microns [$box yMin]]}] [expr {[ord::dbu_to_microns [$box yMax]] - $y}]]
    switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
        0 { return [list [expr {[ord::dbu_to_microns [$box xMin]] - $distance - $width}] $y] }
        1 { return [list [expr {[ord::dbu_to_microns [$box xMax]] + $distance}] $y] }
        2 { return [list $x [expr {[ord::dbu_to_microns [$box yMin]] - $distance - $height}]] }
        3 { return [list $x [expr {[ord::dbu_to_microns [$box yMax]] + $distance}]] }
    }
}

set pin_buffers 0
set pin_ties 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [pin_point $iterm] x y
        lassign [pin_point $driver] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $macro_input_reach} {
            continue
        }
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        if {[[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            lassign [outside_macro $iterm 4.0 $tie_master] new_x new_y
            set tie [odb::dbInst_create $block $tie_master macro_tie_$pin_ties]
            $tie setLocation [ord::microns_to_dbu $new_x] [ord::microns_to_dbu $new_y]
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block macro_tie_${pin_ties}_net]
            [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
            $iterm disconnect
            $iterm connect $tie_net
            incr pin_ties
        } else {
            lassign [outside_macro $iterm 4.0 [[ord::get_db] findMaster $macro_input_cell]] new_x new_y
            insert_buffer -buffer_cell $macro_input_cell -load_pins [sta::find_pin $pin_name] \
                -location [list $new_x $new_y] -buffer_name macro_input -net_name macro_input_net
            incr pin_buffers
        }
    }
}
utl::info FLW 4 "$pin_buffers macro inputs buffered at the pin, $pin_ties tied at the pin"

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set loaded 1
        }
    }
    if {!$loaded} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
move_off_macros
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
source flow/correlator/report_timing.tcl
