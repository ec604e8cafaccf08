# Correlator libraries at the slow and fast corners
# The SRAM has a typical view only. It stands at both corners, and the SDC
# gives it twice the kit cells' derate.

define_corners ss ff
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach {corner kit_corner} {ss ss_100C_1v60 ff ff_n40C_1v95} {
    read_liberty -corner $corner $kit_lib/sky130_fd_sc_hd__$kit_corner.lib
    read_liberty -corner $corner $::env(BUILD_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
    read_liberty -corner $corner $::env(MATCHER_VIEWS)/matcher_$corner.lib
}
