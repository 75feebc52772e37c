# Extracted parasitics of a final database, for the hand-off views and flat timing

source flow/common/libraries.tcl
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(IN_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
