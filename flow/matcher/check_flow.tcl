# Flow checks on the placed matcher: constraints, placement and supplies

set build $::env(BUILD_DIR)
read_db $build/3_place.odb
source flow/common/corners.tcl

# Every object query in the SDC must find something. The queries are wrapped
# for this session only, so that an empty match stops the read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [format {
        set found [sdc_%1$s {*}$args]
        if {![llength $found]} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $command]
}
read_sdc flow/matcher/matcher.sdc

# Every endpoint is constrained, every register clocked, every port delayed.
if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked objects"
}

# Placement is legal, and the partition holds no macro.
check_placement -verbose
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        error "[$inst getName] is a macro, and the partition has none"
    }
}

# Every supply pin is on its net, and each supply net is in one piece.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

puts "check_flow: constraints, placement and supplies are clean"
