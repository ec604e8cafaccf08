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
# from the extracted clock arrivals. It goes through a SPEF file, because
# the timer sees only part of the wire capacitance straight after
# extract_parasitics (a clock net of 0.25 pF read as 0.06 pF).
# Each corner takes its own extraction rules: max at ss, nom at tt and min at ff.
set routed [expr {[[[ord::get_db_block] findNet clk_bx] getWire] ne "NULL"}]
if {$routed} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    set models {ss max tt nom ff min}
    define_process_corner -ext_model_index 0 extraction
    extract_parasitics -ext_model_file $rules.[dict get $models $corner].calibre
    write_spef $build/7_abstract_$corner.spef
    read_spef $build/7_abstract_$corner.spef
}
set ::timing_views 1
set ::clock_tree_built $routed
read_sdc flow/matcher/matcher.sdc
if {!$routed} {
    estimate_parasitics -placement
}

set views $build/views
file mkdir $views

# Clock arrival for the top
# The top balances its port registers to the tap arrival plus this insertion.
# Each register counts at the midpoint of its early and late arrival, as
# sign-off counts it, and the clock pin has an ideal edge, since the top's
# tap buffer drives it.
if {$routed && $corner eq "ss"} {
    lassign [::clock_arrival::measure clk_bx] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
        lappend arrivals {*}[dict values $corners]
    }
    set clock_file [open $views/matcher_clock.txt w]
    puts $clock_file [format "insertion_mean_ns %.3f" [expr {1e9 * [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    puts $clock_file [format "insertion_max_ns %.3f" [expr {1e9 * [tcl::mathfunc::max {*}$arrivals]}]]
    close $clock_file
}
write_timing_model -library_name matcher_$corner -cell_name matcher $views/matcher_$corner.lib

# The abstract does not depend on the corner, so only the typical session writes it.
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $views/matcher.lef
}
