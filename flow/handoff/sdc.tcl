# Constraints of one mode as sign-off reads them: the slow corner, its
# extraction and propagated clocks

read_db $::env(DB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set sdc_file $::env(OUT)
write_sdc -no_timestamp $sdc_file
set in [open $sdc_file]
set text [read $in]
close $in
set out [open $sdc_file w]
puts $out "# Written by flow/handoff/sdc.tcl from $::env(SDC) with SIGNOFF_MODE=$::env(MODE)"
puts -nonewline $out $text
close $out
