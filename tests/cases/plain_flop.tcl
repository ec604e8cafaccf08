# Bad input for the floorplan check: one scan flop replaced by a plain flop
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set plain [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdfxtp_1"} {
        continue
    }
    set name [$inst getName]
    set replacement [odb::dbInst_create $block $plain ${name}_plain]
    foreach pin {CLK D Q VPWR VGND VPB VNB} {
        [$replacement findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    $replacement setLocation {*}[$inst getLocation]
    $replacement setOrient [$inst getOrient]
    $replacement setPlacementStatus PLACED
    odb::dbInst_destroy $inst
    puts "$name is now a plain flop"
    break
}
write_db $::env(CASE_DB)
