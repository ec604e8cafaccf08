# Antenna repair on the detailed wires, fill, final views and extracted
# timing, shared by both levels. The caller reads the routed database, its
# libraries and SDC, and sets signal_layers, clock_layers and
# routed_antenna_repair.

set reports $::env(BUILD_DIR)/reports
set build $::env(BUILD_DIR)

# Antennas on the detailed wires
# Nets that still break the ratio once routed in detail get diodes by their
# wires and are routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set drc_report $reports/5_2_route_drc.rpt
if {$routed_antenna_repair && [repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30]} {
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
# ss takes the kit's maximum RC rules and ff its minimum ones, as sign-off does.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 extraction
foreach {corner model} {ss max ff min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $build/6_final_$corner.spef
}
read_spef -corner ss $build/6_final_ss.spef
read_spef -corner ff $build/6_final_ff.spef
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
