# Matcher power grid

set build $::env(BUILD_DIR)
read_db $build/2_1_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# met1 rails follow the rows and met4 straps cross them. The straps are also
# the block's supply pins, which the top joins with its met5 straps. Their
# pitch of 30 met4 tracks keeps about a tenth of met4 for supplies, and the
# partition's share of the drop stays far below its 1% because no rail runs
# more than half a pitch from a strap.
set met4 [[ord::get_db_tech] findLayer met4]
set strap_pitch [expr {30 * [ord::dbu_to_microns [$met4 getPitch]]}]
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# Every supply pin must be on its net, and each net in one piece.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_2_pdn.odb
