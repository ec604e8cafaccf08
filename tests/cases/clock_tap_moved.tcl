# Bad input for the clock report: the tap of the north-east partition moved
# 600 um north-east of its pin, which delays one tap and widens the spread
read_db $::env(CTS_DB)
set block [ord::get_db_block]

set tap [$block findInst clk_bx_tap_u_matcher2]
lassign [$tap getLocation] x y
$tap setPlacementStatus PLACED
$tap setLocation [expr {$x + [ord::microns_to_dbu 200.0]}] [expr {$y + [ord::microns_to_dbu 400.0]}]
$tap setPlacementStatus FIRM

write_db $::env(CASE_DB)
