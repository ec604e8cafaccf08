# Bad input for the tree-stage skew: clk1 of the first SRAM taken off its clock net
read_db $::env(TREE_DB)
set block [ord::get_db_block]

set iterm [[$block findInst u_sram0/u_macro] findITerm clk1]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "u_sram0/u_macro/clk1 is not connected in $::env(TREE_DB)"
    exit 1
}
$iterm disconnect

write_db $::env(CASE_DB)
