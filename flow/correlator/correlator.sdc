# Correlator top-level constraints for the func and shift modes

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clocks
# Both clocks run at the 20 MHz scan rate in shift mode.
if {$mode eq "shift"} {
    set bx_period 50.0
} else {
    set bx_period 12.475
}
create_clock -name clk_bx -period $bx_period [get_ports clk_bx]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which we use at every corner, so they
# get twice the derate of the kit cells.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# Test controls
# Sign-off holds them by mode. The flow leaves them free, so that placement
# and repair see the scan paths as well as the functional ones.
if {![info exists ::env(SIGNOFF_MODE)]} {
    # Flow only: scan_en and test_mode are held low in functional mode and
    # switch only in shift mode, where both clocks run at 50 ns and sign-off
    # times their setup. Against the flow's 12.475 ns clock, repair would
    # speed up their trees across the die for a period they never run at.
    # Their hold stays, so that the shift paths get hold repair.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}
if {[info exists ::env(SIGNOFF_MODE)]} {
    if {$mode eq "shift"} {
        # Shift mode: every flop takes its scan input and every clock gate is open.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    } else {
        # Functional mode: scan inputs of the flops and test enables of the clock gates are unused.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
}

# Drivers and loads
# write_timing_model folds the driving cell into every arc, so the sessions
# that write the block's timing views set timing_views and get none.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports lct*]

# The SRAM address and mask pins carry a 0.04 ns limit in their Liberty view,
# which no kit cell meets. They are held to this limit instead, as is every
# other net.
set_max_transition 0.75 [current_design]

# The reset and the scan controls reach several thousand flops across the
# die. The fanout limit makes the repair build them a tree instead of a
# chain of buffers.
set_max_fanout 32 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set bx_outside [at_mean_arrival clk_bx]
set ring_outside [at_mean_arrival ring_clk]

# Chamber inputs, west edge
set chamber_inputs [get_ports {chamber*}]
set_input_delay {*}$bx_outside -max 5.0 $chamber_inputs
set_input_delay {*}$bx_outside -min 0.0 $chamber_inputs

# LCT outputs, east edge
set_output_delay {*}$bx_outside -max 6.2 [get_ports lct*]
set_output_delay {*}$bx_outside -min 0.0 [get_ports lct*]

# Register ring, north edge
# ring_rst_n comes with the ring data from the previous node and is timed as data.
set ring_inputs [get_ports {ring_data_in* ring_strobe_in ring_rst_n}]
set_input_delay {*}$ring_outside -max 22.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_data_out* ring_strobe_out}]
set_output_delay {*}$ring_outside -max 22.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Reset and scan, south edge
# rst_n runs on to the reset pins of the partitions, which take their inputs
# 7.0 ns after the edge. Its tree across the die takes up to 2.8 ns at ss, so
# it gets 4.0 ns outside instead of the chamber budget. The scan ports of
# chains 0 to 6 take the chamber budget on clk_bx, and chain 7 takes it on
# ring_clk. The scan controls reach both domains, so they carry a delay on
# each clock.
set_input_delay {*}$bx_outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$bx_outside -min 0.0 [get_ports rst_n]
set bx_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$bx_outside -max 5.0 $bx_scan_inputs
set_input_delay {*}$bx_outside -min 0.0 $bx_scan_inputs
set_input_delay {*}$ring_outside -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$bx_outside -max 5.0 $test_controls
set_input_delay {*}$bx_outside -min 0.0 $test_controls
set_input_delay {*}$ring_outside -max 5.0 -add_delay $test_controls
set_input_delay {*}$ring_outside -min 0.0 -add_delay $test_controls
set bx_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$bx_outside -max 6.2 $bx_scan_outputs
set_output_delay {*}$bx_outside -min 0.0 $bx_scan_outputs
set_output_delay {*}$ring_outside -max 6.2 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Clock domain crossings
# Every signal between clk_bx and ring_clk enters a two-flop synchroniser, or
# is a command, address or data word held stable while a synchronised request
# or acknowledge qualifies it. One clk_bx period bounds each such path, so a
# held word settles before the synchronised strobe that releases it. Hold is
# not checked across: a held word does not change while it is sampled, and a
# hold miss at a synchroniser's first stage only moves the change by a cycle.
set_max_delay $bx_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_bx]
set_max_delay $bx_period -ignore_clock_latency -from [get_clocks clk_bx] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_bx]
set_false_path -hold -from [get_clocks clk_bx] -to [get_clocks ring_clk]
