# Placed timing, electrical and area reports

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -scenes ss -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 3 > $reports/3_place_setup_ss.rpt
report_checks -path_delay min -scenes ff -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 3 > $reports/3_place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes ss > $reports/3_place_electrical.rpt
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks > $reports/3_place_check_setup.rpt

# Summary
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "setup WNS at ss %.3f ns, TNS %.3f ns" [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss]]
puts $summary [format "hold WNS at ff %.3f ns, TNS %.3f ns" [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff]]
puts $summary [format "cells %d (no macros or taps), cell area %.0f um2" $cells $cell_area]
close $summary
puts [read [open $reports/3_place_summary.txt]]
report_design_area
