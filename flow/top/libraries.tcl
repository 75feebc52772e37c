# Liberty of the slow corner: cells, then the partition's and the PLL's views

source flow/common/libraries.tcl
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}
