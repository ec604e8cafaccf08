# Matcher antenna repair, fill, final database and extracted timing

set build $::env(BUILD_DIR)
read_db $build/5_route.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc flow/matcher/matcher.sdc
set_propagated_clock [all_clocks]

set reports $build/reports
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

proc report_stage {stage} {
    set reports $::env(BUILD_DIR)/reports
    report_checks -scenes ss -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $reports/${stage}_setup_ss.rpt
    report_checks -scenes ff -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $reports/${stage}_hold_ff.rpt
    set summary [open $reports/${stage}_summary.rpt w]
    foreach {corner side} {ss max ff min ss min ff max} {
        set scene [sta::find_scene $corner]
        puts $summary [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    close $summary
}

# Antennas on the detailed wires
# A few long nets still break the ratio once routed in detail. They get diodes
# by the detailed wires and are routed again, which takes minutes and not a
# new route of the block.
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set drc_report $reports/5_2_route_drc.rpt
if {[repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30]} {
    set drc_report $reports/6_1_antenna_route_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
}
check_antennas -report_file $reports/6_1_antennas.rpt
global_connect

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Final views
# They are written before extraction, which drops the router's patches from
# the database.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# Timing with extracted parasitics
# The kit's rules give one nominal extraction, which both corners read.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt

# Router markers left by detailed routing
set markers 0
if {[file exists $drc_report]} {
    set markers [llength [regexp -all -inline -line {^violation type} [read [open $drc_report]]]]
}
set summary [open $reports/6_final_summary.rpt a]
puts $summary "$markers router markers"
close $summary
