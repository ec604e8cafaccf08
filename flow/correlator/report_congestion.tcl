# Global route of the placed top, for its overflow

set build $::env(BUILD_DIR)
read_db $build/3_place.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Top signals cross the partitions on met5 only, in long straight runs with
# few pins, so met5 keeps all its tracks and the layers below keep the
# kit's 20% for the detailed router.
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met4 0.2
set_global_routing_layer_adjustment met5 0.0

set reports $build/reports
file mkdir $reports
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
