# Matcher clock tree and timing repair

set build $::env(BUILD_DIR)
read_db $build/3_scan.odb
source flow/common/corners.tcl
read_sdc flow/matcher/matcher.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock tree
# Left to itself, the builder takes the window's clock gate for a macro sink,
# gives it a two-buffer tree of its own, delays the free registers to match
# and puts every root at the die centre, 212 um from the north pin. The gate
# is therefore taken off clk_bx while the builder makes one tree for the free
# registers and one below the gate, and is put back afterwards. Clock nets get
# no non-default rule, since repair_timing after the tree can stop on one
# (ODB-0445). Dummy loads are off, since the builder stops with CTS-0118 on
# the clkinv_16 that it picks for them.
set block [ord::get_db_block]
set gate [$block findInst u_window/u_shift_gate/u_cell]
set gate_clock [$gate findITerm CLK]
$gate_clock disconnect

set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 80 \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
    -clk_nets {clk_bx u_window/shift_clock}

# Roots at the pin
# The gate and a clkbuf_1 ahead of the free tree sit side by side at the pin,
# so the port drives a short stub, and the two root clkbuf_16 beside them
# drive the long wires to the centre. The clkbuf_1 stands in for the gate's
# own delay, so both trees start within about 50 ps of each other at ss.
set clock_net [$block findNet clk_bx]
set free_root [[lindex [$clock_net getITerms] 0] getInst]
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
        set gated_root [$iterm getInst]
    }
}

set pin_box [lindex [[lindex [[$block findBTerm clk_bx] getBPins] 0] getBoxes] 0]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set top_row 0
foreach row [$block getRows] {
    set top_row [expr {max($top_row, [lindex [$row getOrigin] 1])}]
}
set top_row [ord::dbu_to_microns $top_row]
set row_height 2.72

set free_buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
    -load_pins [get_pins [$free_root getName]/A] \
    -location [list [expr {$pin_x + 4}] $top_row] -buffer_name clkbuf_free -net_name clk_free]
set free_buffer [$block findInst [sta::get_full_name $free_buffer]]
$free_buffer rename clkbuf_free
[[$free_buffer findITerm X] getNet] rename clk_free
$gate_clock connect $clock_net

proc move_to {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}
move_to $gate [expr {$pin_x - 8}] $top_row
move_to $gated_root [expr {$pin_x - 8}] [expr {$top_row - $row_height}]
move_to $free_root [expr {$pin_x + 4}] [expr {$top_row - $row_height}]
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

# No optimize_mirroring here: after the multi-threaded repair it mirrored 2829
# or 2830 cells from one run to the next on the same input, and the
# difference went on through routing. It saved 1.2% of wire length.
detailed_placement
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
foreach corner {ss ff} {
    puts $summary [format "%s mean clock arrival at the registers %.3f ns" $corner \
        [mean_clock_arrival clk_bx $corner]]
}
close $summary

write_db $build/4_cts.odb
