# Worst slew at the SRAM pins of a routed top, by pin group, at one corner
# with the kit's extraction for it. The Liberty view gives the address and
# mask pins 0.04 ns, which no kit driver meets, and the SDC holds them to
# 0.75 ns instead, so this bounds what the typical-only view misses.

set corner $::env(CORNER)
set kit_corner [dict get {ss ss_100C_1v60 ff ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$kit_corner.lib
read_liberty $::env(SRAM_LIB)
read_liberty $::env(MATCHER_VIEWS)/matcher_$corner.lib
read_verilog $::env(NETLIST)
link_design correlator
read_sdc flow/correlator/correlator.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_PREFIX)_$corner.spef

set groups {
    "address, port 0" addr0* "address, port 1" addr1* "write mask" wmask0*
    "data in" din0* "chip select" csb* "write enable" web0 "clocks" clk*
}
set failures 0
foreach {label pattern} $groups {
    set worst ""
    foreach pin [get_pins -quiet u_sram*/u_macro/$pattern] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew] && ($worst eq "" || $slew > [lindex $worst 0])} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
    }
    if {$worst eq ""} {
        puts "FAIL $corner $label: no slew found"
        incr failures
    } else {
        puts [format "%s %-16s worst slew %.3f ns at %s" $corner $label {*}$worst]
    }
}
exit [expr {$failures > 0}]
