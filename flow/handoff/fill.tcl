# Metal fill on a copy of the final database, for the GDS

read_db $::env(DB)
density_fill -rules $::env(FILL_RULES)

# Fill over the macros
# density_fill keeps its spacing to the obstructions of a macro's abstract,
# but fills the layers that the abstract leaves free (met5 over a partition).
# We take out every fill shape within 3 um of a partition or SRAM, the
# rules' spacing to other shapes, so that the macros' own layouts stay as
# they were hardened.
set block [ord::get_db_block]
set margin [ord::microns_to_dbu 3.0]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set removed {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
            dict incr removed [[$fill getTechLayer] getName]
            odb::dbFill_destroy $fill
            break
        }
    }
}
dict for {layer count} $removed {
    puts "Fill shapes taken out over macros on $layer: $count"
}

# Fill count by layer
set counts {}
foreach fill [$block getFills] {
    dict incr counts [[$fill getTechLayer] getName]
}
dict for {layer count} $counts {
    puts "Fill shapes kept on $layer: $count"
}

write_def $::env(FILL_DEF)
