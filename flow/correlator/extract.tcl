# Extraction of a routed database at ss and ff with the kit's own rules
#
# Run as a session of its own: extract_parasitics reorders the database's
# wires, and the router then stops on them (DRT-1010).

read_db $::env(EXTRACT_DB)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 extraction
foreach {corner model} {ss max ff min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
