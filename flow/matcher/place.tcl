# Matcher placement

set build $::env(BUILD_DIR)
read_db $build/2_2_pdn.odb
source flow/common/corners.tcl
read_sdc flow/matcher/matcher.sdc

# A tie cell abutting some cells breaks the kit's npc.2 rule, so it keeps a
# site free on both sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Port buffers
# Every port gets a buffer of its own, so the top sees one small known load
# and drive at each pin. Left to itself, buffer_ports picks a clock delay
# buffer (clkdlybuf4s15), so the cell is named. The clock is buffered by the
# tree.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Global placement
# The target density is the floorplan's 48% plus the 7 points that taps,
# buffering and the clock tree will add, so cells spread evenly over the core
# and leave the pairing matrix its wiring room.
global_placement -timing_driven -routability_driven -density 0.55

# Electrical repair
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Port and repair buffers join the supply nets by the rules of the grid stage.
global_connect

# Reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_cell_usage -file $reports/3_place_cells.rpt

# Paths from inputs and to outputs are reported apart from those between flops.
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
report_checks -scenes ss -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/3_place_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/3_place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

set cells 0
set taps 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    } else {
        incr cells
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $reports/3_place_summary.rpt w]
puts $summary [format "%d cells and %d taps, %.0f um2 on a core of %.0f um2, utilization %.1f%%" \
    $cells $taps $cell_area $core_area [expr {100 * $cell_area / $core_area}]]
foreach {corner side} {ss max ff min} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary

write_db $build/3_place.odb
