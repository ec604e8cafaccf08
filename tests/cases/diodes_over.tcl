# Bad case for the diode report: one diode more than the limit, all on the
# reset net, so that any database goes over it

read_db $::env(DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set net [$block findNet rst_n]
if {$net eq "NULL"} {
    utl::error FLW 70 "no net rst_n in $::env(DB)"
}
set limit [expr {[info exists ::env(DIODE_LIMIT)] ? $::env(DIODE_LIMIT) : 600}]
for {set i 0} {$i <= $limit} {incr i} {
    set diode [odb::dbInst_create $block $master case_diode_$i]
    [$diode findITerm DIODE] connect $net
}
write_db $::env(CASE_DB)
