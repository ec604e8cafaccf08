# Matcher antenna repair, fill, final database and extracted timing

set build $::env(BUILD_DIR)
read_db $build/5_route.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc flow/matcher/matcher.sdc
set_propagated_clock [all_clocks]

source flow/common/report_stage.tcl
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

set signal_layers met1-met4
set clock_layers met3-met4
set routed_antenna_repair 1
source flow/common/final.tcl
