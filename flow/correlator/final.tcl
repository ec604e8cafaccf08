# Correlator antenna repair, fill, final database and extracted timing

set build $::env(BUILD_DIR)
read_db $build/5_route.odb
source flow/correlator/libraries.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/common/report_stage.tcl
set ::clock_tree_built 1
read_sdc flow/correlator/correlator.sdc
set_propagated_clock [all_clocks]
set signal_layers met1-met5
set clock_layers met3-met5
source flow/common/final.tcl
