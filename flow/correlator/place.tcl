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

# Port buffers and fanout trees
# Every switching port gets its own buffer next to the pin. The reset and the
# scan controls, which reach thousands of flops, get their buffer trees before
# placement, so that the placer spreads them with their loads.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement

# Global placement
# The units go to their regions (floorplan.tcl). Every top path runs from
# register to register or to a partition port within one unit or between
# neighbouring regions, so wirelength-driven placement serves.
global_placement -density 0.6 -pad_left 1 -pad_right 1

# The regions have done their work once the units are placed. The legalizer
# would keep every repair buffer out of them and shuffle the units inside, so
# they are removed before repair.
set block [ord::get_db_block]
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
# Nets that pass a macro get buffers on Steiner points over it. Each such
# buffer is first moved straight out to the nearest edge of the macro, 3 um
# past it and so clear of the cut rows, and the legalizer then only has to
# find a site nearby. The moves leave some slews long, so a second repair
# mends them.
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
        set width [expr {[$cell xMax] - [$cell xMin]}]
        set height [expr {[$cell yMax] - [$cell yMin]}]
        foreach macro $macros {
            set left [expr {[$macro xMin] - $clearance - $width}]
            set right [expr {[$macro xMax] + $clearance}]
            set bottom [expr {[$macro yMin] - $clearance - $height}]
            set top [expr {[$macro yMax] + $clearance}]
            set x [$cell xMin]
            set y [$cell yMin]
            if {[$cell xMax] <= [$macro xMin] || $x >= [$macro xMax] || [$cell yMax] <= [$macro yMin] || $y >= [$macro yMax]} {
                continue
            }
            set exits [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    utl::info FLW 3 "$moved cells moved off macros"
}

# conb_1 beside some cells breaks a diffusion rule (npc.2), so it keeps one
# site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach round {1 2} {
    estimate_parasitics -placement
    repair_design
    move_off_macros
    detailed_placement
}
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
source flow/correlator/report_timing.tcl
