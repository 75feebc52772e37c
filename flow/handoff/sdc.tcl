# Constraints of one mode as the level reads them, written out flat

source flow/common/checks.tcl

# Every corner at once, so that each port budget takes the register nearest the mean at all three
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
write_sdc -digits 6 $::env(OUT_SDC)
