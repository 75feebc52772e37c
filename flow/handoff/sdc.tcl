# Constraints of one mode at one corner as the level reads them, written out flat

source flow/common/checks.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
write_sdc -digits 6 $::env(OUT_SDC)
