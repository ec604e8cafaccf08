# Stage reports at ss and ff: worst paths and a one-line summary per check

proc report_stage {stage} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    report_checks -scenes ss -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup_ss.rpt
    report_checks -scenes ff -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_hold_ff.rpt
    set summary [open $reports/${stage}_summary.rpt w]
    foreach {corner side} {ss max ff min ss min ff max} {
        set scene [sta::find_scene $corner]
        puts $summary [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    close $summary
    puts [read [open $reports/${stage}_summary.rpt]]
}
