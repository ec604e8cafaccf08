# Correlator antenna repair, fill, final database and extracted timing

set build $::env(BUILD_DIR)
read_db $build/5_3_eco.odb
source flow/correlator/libraries.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/common/report_stage.tcl
set ::clock_tree_built 1
read_sdc flow/correlator/correlator.sdc
set_propagated_clock [all_clocks]
set signal_layers met1-met5
set clock_layers met3-met5

# At the top, the pass on the detailed wires found 186 nets over the ratio
# and gave them 769 diodes, and the router then stopped converging at 34
# markers among them. The ECO stage (eco.tcl) mends the top's antennas
# instead, with buffers where diodes cannot help.
set routed_antenna_repair 0
source flow/common/final.tcl

# The marker count above is the route stage's, so the ECO's own counts follow.
set summary [open $build/reports/6_final_summary.rpt a]
puts $summary "after the ECO: [join [split [string trim [read [open $build/reports/5_3_eco_summary.rpt]]] \n] {, }]"
close $summary
