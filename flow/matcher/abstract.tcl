# Matcher views for the top: abstract LEF and one Liberty file per corner

set build $::env(BUILD_DIR)
set corner $::env(CORNER)
read_db $::env(ABSTRACT_DB)

# One corner per session. With several corners loaded, every view gets the
# slow corner's clock-to-output, which would hide hold misses at the top.
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
read_liberty $lib_dir/[dict get $libraries $corner].lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# A routed database is timed with its tree and extracted parasitics, and the
# placed one, which CI takes, with ideal clocks and placement estimates.
# Extraction comes first, so that the SDC's reference register is picked
# from the extracted clock arrivals.
set routed [expr {[[[ord::get_db_block] findNet clk_bx] getWire] ne "NULL"}]
if {$routed} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
}
set ::timing_views 1
set ::clock_tree_built $routed
read_sdc flow/matcher/matcher.sdc
if {!$routed} {
    estimate_parasitics -placement
}

set views $build/views
file mkdir $views
write_timing_model -library_name matcher_$corner -cell_name matcher $views/matcher_$corner.lib

# The abstract does not depend on the corner, so only the typical session writes it.
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $views/matcher.lef
}
