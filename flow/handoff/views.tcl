# Correlator abstract and timing model at one corner

read_db $::env(DB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_spef $::env(SPEF)

# Functional mode, with the clock trees as built and no driving cell
set ::clock_tree_built 1
set ::timing_views 1
set ::env(SIGNOFF_MODE) func
read_sdc flow/correlator/correlator.sdc
set_propagated_clock [all_clocks]

# Timing model
# The SRAM's typical view stands in at every corner, so the header says so
# for whoever reads the model without this flow.
set corner $::env(CORNER)
set lib_file $::env(VIEWS)/correlator_$corner.lib
write_timing_model -library_name correlator_$corner -cell_name correlator $lib_file
set in [open $lib_file]
set text [read $in]
close $in
set note "/*\n  Written by flow/handoff/views.tcl with write_timing_model, from the routed correlator\n"
append note "  at the $corner corner, with [file tail $::env(SPEF)] and the partition's $corner view.\n"
append note "  Arcs through the SRAM macros are estimates, because the SRAM macro has a\n"
append note "  typical-corner Liberty view only, which is used at this corner too.\n*/"
if {![regsub {(\n|^)(library\s*\([^\n]*\n)} $text "\\1\\2$note\n" text]} {
    error "no library line in $lib_file"
}
set out [open $lib_file w]
puts -nonewline $out $text
close $out

# The abstract does not depend on the corner, so only the typical session writes it.
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/correlator.lef
}
