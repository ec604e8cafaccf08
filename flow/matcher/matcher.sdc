# Matcher partition constraints for the func and shift modes

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
if {$mode eq "shift"} {
    set period 50.0
} else {
    set period 12.475
}
create_clock -name clk_bx -period $period [get_ports clk_bx]
set_clock_uncertainty -setup 0.375 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bx]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Sign-off holds them by case analysis in each mode. The flow runs without
# SIGNOFF_MODE and leaves them free, so that it buffers scan_en out to every
# flop and times the scan paths too, at the functional period.
if {[info exists ::env(SIGNOFF_MODE)]} {
    if {$mode eq "shift"} {
        # Shift mode: every flop takes its scan input and every clock gate is open.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    } else {
        # Functional mode: the scan inputs of the flops and the test enables of the clock gates are unused.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
}

# Drivers and loads
# Every input comes from a register of the top (a spine station or the input
# region), through the top's own repeaters, so buf_2 stands for the weakest
# driver we accept. The 10 fF load is one flop input and about 50 um of wire,
# which is what the top puts on a port before its first repeater.
# write_timing_model folds the driving cell into every arc, so the sessions
# that write the timing views set timing_views and get no driving cell.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
# The top keeps 7.0 ns of each input cycle and needs outputs 8.0 ns before
# the next edge. The minimum values make the partition pay for its own hold
# at the boundary. Inputs may change 0.1 ns before the mean arrival, since
# the top's spine stations launch up to about 0.2 ns ahead of it at ff, and
# outputs must hold 0.15 ns after it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_bx]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 7.0 $inputs
set_input_delay {*}$outside -min -0.1 $inputs
set_output_delay {*}$outside -max 8.0 [all_outputs]
set_output_delay {*}$outside -min -0.15 [all_outputs]
