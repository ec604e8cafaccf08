# Matcher global and detailed routing

set build $::env(BUILD_DIR)
read_db $build/4_cts.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc flow/matcher/matcher.sdc
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports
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

# Global route
# Signals use met1 to met4 and the clock met3 and met4, so the top crosses
# the partition on met5 alone. Capacity is cut most on met1, which cell pins
# and rails crowd, and least on met4, which keeps detailed routing short.
# global_route stops on any overflow left after its congestion iterations,
# so detailed routing never starts on a congested route.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

# Repair on global-route parasitics
# The repairs at placement and after the tree judge nets by estimated wires,
# and some routed wires come out longer (a nand3_1 in u_front reached 70 fF
# against 63). Slew and capacitance are repaired again here with 20% margin
# for the step from global to detailed wires, then setup and hold. The nets
# that legalisation moves are routed again incrementally after each repair.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_repair_electrical.rpt
report_cell_usage -file $reports/5_1_grt_repair_cells.rpt

# Antennas
# Diodes are added with a 30% margin on the ratio. A few nets still break
# it after detailed routing, and the final stage repairs those.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# Detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_antennas.rpt
write_db $build/5_route.odb
