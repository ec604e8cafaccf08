# Bad input for the correlator floorplan check: the north-west SRAM upright,
# so that dout1 faces the north edge, and the north-west partition 10 um
# further north, which widens the middle channel to 37 um
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

set sram [$block findInst u_sram0/u_macro]
set x [[$sram getBBox] xMin]
set y [[$sram getBBox] yMin]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus FIRM

set partition [$block findInst u_matcher0]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation $x [expr {$y + [ord::microns_to_dbu 10.0]}]
$partition setPlacementStatus FIRM

write_db $::env(CASE_DB)
