# Bad input for the floorplan check: event_strobe moved to the east edge
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm event_strobe] getBPins] 0]
set box [$bpin getBBox]
set width [$box dx]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
write_db $::env(CASE_DB)
