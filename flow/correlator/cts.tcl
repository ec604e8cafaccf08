# Correlator clock trees below the trunk, and their balance to the partitions

set build $::env(BUILD_DIR)
read_db $build/4_1_htree.odb
source flow/correlator/libraries.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_sdc flow/correlator/correlator.sdc
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_routing_layers -signal met1-met5 -clock met3-met5
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Partition insertion
# The partition's views are written from its routed database, with its own
# tree, and its mean clock arrival at ss is written beside them. The top's
# registers are balanced to the tap arrival plus that figure.
set clock_figures [open $::env(MATCHER_VIEWS)/matcher_clock.txt]
set matcher_insertion ""
foreach line [split [read $clock_figures] "\n"] {
    if {[lindex $line 0] eq "insertion_mean_ns"} {
        set matcher_insertion [lindex $line 1]
    }
}
close $clock_figures
if {![string is double -strict $matcher_insertion]} {
    utl::error FLW 20 "no insertion_mean_ns in $::env(MATCHER_VIEWS)/matcher_clock.txt"
}

# Nets to build
# Every branch, every clock gate's output and ring_clk. A gated net that is
# left out of the list gets no tree at all. An SRAM clock pin's branch
# buffer already stands beside the pin and needs none.
set clock_nets {ring_clk}
foreach net [$block getNets] {
    if {![string match clk_bx_branch_* [$net getName]]} {
        continue
    }
    set macro_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sky130_sram_* [[[$iterm getInst] getMaster] getName]]} {
            set macro_only 0
        }
    }
    if {!$macro_only} {
        lappend clock_nets [$net getName]
    }
}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "nets for the tree builder: $clock_nets"

# Trees
# The trunk is left alone. It already has its own rule, so the builder adds none.
clock_tree_synthesis -clk_nets $clock_nets -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# The builder drops some buffers over the SRAMs, more than 500 sites from
# the nearest free site, so the legalizer may move cells further than usual.
detailed_placement -max_displacement {2000 400}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at ss
# Rising edges only: every sink of the top is clocked on the rising edge.
proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# The branch that clocks a sink, by walking up the drivers
proc branch_of {iterm} {
    for {set level 0} {$level < 30} {incr level} {
        set inst [$iterm getInst]
        if {[string match clk_bx_branch_* [$inst getName]]} {
            return [$inst getName]
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match clk_bx_branch_* [$inst getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Sinks of each branch
set sinks {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set branch [branch_of $iterm]
    if {$branch ne ""} {
        dict lappend sinks $branch [get_full_name $pin]
    }
}
dict for {branch pins} $sinks {
    puts [format "%-22s %4d sinks" $branch [llength $pins]]
}

# Balance
# The target is the mean tap arrival plus the partition's own insertion.
# Each branch gets delay stages ahead of its buffer: clkdlybuf4s50 stages
# while more than 1.2 of them are missing, then clkbuf_2 stages until its
# mean sink arrival is within half a stage of the target. The target is
# measured again for each pass, since the stages unload the trunk and the
# taps move earlier. Legalizing a stack of stages lengthens it by some tens
# of picoseconds, so we legalize between the passes.
set taps [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "matcher"} {set name "[$inst getName]/clk_bx"} else continue
}]

proc balance {delay_cell step threshold} {
    global block sinks taps matcher_insertion
    set tap_arrival [mean [lmap pin $taps {arrival $pin}]]
    set target [expr {$tap_arrival + $matcher_insertion}]
    puts [format "%s: mean tap arrival %.3f ns, matcher insertion %.3f ns, target %.3f ns" \
        $delay_cell $tap_arrival $matcher_insertion $target]
    dict for {branch pins} $sinks {
        set stages 0
        set before [mean [lmap pin $pins {arrival $pin}]]
        set now $before
        while {$target - $now > $threshold * $step && $stages < 40} {
            set box [[$block findInst $branch] getBBox]
            set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $branch/A] -location $location \
                -buffer_name ${branch}_delay -net_name ${branch}_stage
            incr stages
            estimate_parasitics -placement
            set later [mean [lmap pin $pins {arrival $pin}]]
            set step [expr {max(0.05, $later - $now)}]
            set now $later
        }
        puts [format "%-52s %.3f ns, %2d stages, %.3f ns" $branch $before $stages $now]
    }
}

balance sky130_fd_sc_hd__clkdlybuf4s50_1 0.5 1.2
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
balance sky130_fd_sc_hd__clkbuf_2 0.2 0.5

# insert_buffer gives each new stage's net the rule of the net it was cut
# from. The stages stand in a stack beside their branch buffer, and with
# the trunk's double spacing the global router overflowed there.
foreach net [$block getNets] {
    if {[string match clk_bx_branch_*_stage* [$net getName]]} {
        $net setNonDefaultRule NULL
    }
}
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement

# Repair after the tree
# Port budgets follow the tree, so the SDC is read again. Hold is repaired
# with 50 ps above the SDC's uncertainty, for the difference between
# placement parasitics and extraction.
set ::clock_tree_built 1
read_sdc flow/correlator/correlator.sdc
set_propagated_clock [all_clocks]
source flow/correlator/move_off_macros.tcl
source flow/common/report_stage.tcl
estimate_parasitics -placement
report_stage 4_cts_before_repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
move_off_macros
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect

# Tree lock
# Every buffer, inverter and gate between a clock port and its sinks keeps
# its place from here on, and no later stage edits a clock net. Sign-off compares the final clock tree
# with this database.
set clock_cells 0
set pending [list [$block findNet clk_bx] [$block findNet ring_clk]]
set visited {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate\w+|sdlclkp)_\d+$} $master]} {
            continue
        }
        if {[string match *sdlclkp* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
            incr clock_cells
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
utl::info FLW 21 "$clock_cells clock cells locked"

estimate_parasitics -placement
report_stage 4_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_cts_electrical.rpt

# SRAM pins
# Moving the SRAM clocks changes the paths captured at their inputs and
# launched from their outputs, so both are reported here at ss for setup and
# at ff for hold.
set sram_pins [get_pins -quiet {u_sram*/u_macro/addr* u_sram*/u_macro/csb* u_sram*/u_macro/web0 u_sram*/u_macro/din0* u_sram*/u_macro/wmask0*}]
set sram_outputs [get_pins -quiet {u_sram*/u_macro/dout*}]
set sram_report $build/reports/4_cts_sram_paths.rpt
file delete $sram_report
foreach {corner check} {ss max ff min} {
    report_checks -scenes $corner -path_delay $check -to $sram_pins -group_path_count 8 -format end >> $sram_report
    report_checks -scenes $corner -path_delay $check -through $sram_outputs -group_path_count 8 -format end >> $sram_report
}
write_db $build/4_cts.odb
