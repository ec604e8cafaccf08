# Bad case for the hold buffer area: 1,500 extra delay cells named as hold
# repair names its buffers

read_db $::env(DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
for {set i 0} {$i < 1500} {incr i} {
    odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
write_db $::env(CASE_DB)
