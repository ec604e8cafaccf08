# Slow and fast corners, with the kit's layer parasitics

define_corners ss ff
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner ss $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
