# Correlator power grid

set build $::env(BUILD_DIR)
read_db $build/2_1_floorplan.odb

# Supply nets
# Kit cells, the SRAMs (vccd1, vssd1) and the partitions (VDD, VSS) all hang
# on VPWR and VGND.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VPWR -pin_pattern {^VDD$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
add_global_connection -net VGND -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Top grid
# met1 rails on the rows, met4 straps up and met5 straps across, both
# reaching the die edge where the chip grid feeds the block. Every eight met5
# tracks hold one strap of each net, and each strap blocks two of them, so
# half of met5 over a partition is left to the top signals that cross it.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# SRAMs
# The met5 straps cross each SRAM and land on the met4 sides of its ring.
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Partitions
# The met5 straps cross each partition and land on its met4 supply pins.
define_pdn_grid -name partition -macro -cells matcher -voltage_domains CORE \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}

pdngen

# Supply pins
# The chip grid meets the block at the die edge. Each met5 strap gets a
# square pin where it reaches the west or the east edge, and sign-off feeds
# the grid there and nowhere else.
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set feeds 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
                continue
            }
            set low [$wire yMin]
            set high [$wire yMax]
            set width [expr {$high - $low}]
            foreach edge [list [$die xMin] [$die xMax]] {
                if {[$wire xMin] != $edge && [$wire xMax] != $edge} {
                    continue
                }
                set inner [expr {$edge == [$die xMin] ? $edge + $width : $edge - $width}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 [expr {min($edge, $inner)}] $low [expr {max($edge, $inner)}] $high
                $bpin setPlacementStatus FIRM
                incr feeds
            }
        }
    }
    puts "$name: $feeds pins on met5 at the west and east edges"
}

check_power_grid -net VPWR
check_power_grid -net VGND
write_db $build/2_2_pdn.odb
