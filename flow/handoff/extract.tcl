# Extraction of a final database at the kit's three corners
#
# Run as a session of its own: extract_parasitics reorders the database's
# wires, which would change every view written after it.

read_db $::env(DB)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 extraction
foreach model {min nom max} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $::env(SPEF_PREFIX)_$model.spef
}
