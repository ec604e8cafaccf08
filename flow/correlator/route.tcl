# Correlator global and detailed routing

set build $::env(BUILD_DIR)
read_db $build/4_cts.odb
source flow/correlator/libraries.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/common/report_stage.tcl
set ::clock_tree_built 1
read_sdc flow/correlator/correlator.sdc
set_propagated_clock [all_clocks]
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global route
# Top signals cross the partitions on met5 only, in long straight runs with
# few pins, so met5 keeps all its tracks. met1 keeps the kit's 20% for the
# cell pins. With 20% on met2 to met4 as well, the strip between the north
# SRAMs and the west partitions (east halves, west words and the ring node's
# wires in 100 um) and the edges of the middle channel overflowed in 112
# gcells. The top uses about 17% of its tracks, so met2 to met4 keep 10%.
# global_route stops on any overflow left after its congestion iterations,
# so detailed routing never starts congested.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2-met4 0.1
set_global_routing_layer_adjustment met5 0.0
set reports $build/reports
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on global-route parasitics
# The long top nets come out longer than their placement estimate, and the
# antenna diodes added below load them further. With 20% of margin on slew
# and load, sign-off found 261 SRAM din0 pins over the 0.75 ns slew limit
# (worst 1.21 ns) and two SRAM outputs over their 27.56 fF load, so repair
# keeps 50%.
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
global_route -start_incremental
repair_design -slew_margin 50 -cap_margin 50
repair_timing -setup -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt

# Antennas
# The SRAMs' and partitions' pins carry a gate area in their run-time LEF
# copies, so the nets into them are judged too, and the partitions' stated
# pin-layer metal is added to the ratios of the gates on their outputs.
source flow/correlator/antennas.tcl

# Detailed route
# Up to two more rounds take what detailed routing still leaves over the
# ratio, judged without margin. The nets that a round changes lose their
# wires and are routed again. The global route no longer holds the diodes'
# routes by then, so the stage's last timing summary is the one before
# detailed routing.
set drc_report $reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [antenna_violations $reports/5_2_antennas.rpt 0]
for {set round 1} {[llength $violations] > 0 && $round <= 2} {incr round} {
    global_route -start_incremental
    foreach net [antenna_round routed_$round $violations] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports/5_2_congestion_antennas_$round.rpt
    set drc_report $reports/5_2_route_drc_$round.rpt
    detailed_route -output_drc $drc_report -verbose 1
    set violations [antenna_violations $reports/5_2_antennas_$round.rpt 0]
}
antenna_violations $reports/5_2_antennas_final.rpt 0
set antenna_nets $antenna_nets_over

set markers [llength [regexp -all -inline -line {^violation type} [read [open $drc_report]]]]
set summary [open $reports/5_2_route_antennas.rpt w]
puts $summary "[diode_count] antenna diodes"
puts $summary "[llength $antenna_buffers] antenna buffers"
puts $summary "$antenna_nets nets over the antenna ratio, partition pin-layer metal included"
puts $summary "$markers router markers"
close $summary
puts [read [open $reports/5_2_route_antennas.rpt]]

# Router markers stop the stage, and the database is written under another
# name for the record. The few nets still over the antenna ratio go to the
# post-route stage, which lists what it mends.
if {$markers > 0} {
    write_db $build/5_route_open.odb
    utl::error FLW 63 "route: $markers router markers"
}
if {$antenna_nets > 0} {
    utl::warn FLW 64 "route: $antenna_nets nets over the antenna ratio, left to the post-route stage"
}
write_db $build/5_route.odb
