# Matcher clock tree and timing repair

set build $::env(BUILD_DIR)
read_db $build/3_scan.odb
source flow/common/corners.tcl
read_sdc flow/matcher/matcher.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock tree
# One tree from clk_bx at the north edge, through the window's clock gate to
# its registers. Clock nets get no non-default rule, since repair_timing after
# the tree can stop on one (ODB-0445). Dummy loads are off, since the
# builder stops with CTS-0118 on the clkinv_16 that it picks for them.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement

# Port budgets after the tree
# The SDC counts port delays from the mean clock arrival at the registers,
# which exists only once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc flow/matcher/matcher.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
foreach corner {ss ff} {
    report_clock_skew -scenes $corner > $reports/4_cts_skew_$corner.rpt
    report_clock_latency -scenes $corner > $reports/4_cts_latency_$corner.rpt
}

# Timing repair at both corners
# Hold is repaired with 50 ps above the SDC's uncertainty to leave room for
# the difference between placement parasitics and extraction.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
report_checks -scenes ss -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/4_cts_setup_ss.rpt
report_checks -scenes ff -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/4_cts_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_cell_usage -file $reports/4_cts_cells.rpt

set summary [open $reports/4_cts_summary.rpt w]
foreach {corner side} {ss max ff min ss min ff max} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary

write_db $build/4_cts.odb
