# sgm_engine detailed placement and the placed timing at the slow corner

source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/libraries.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
# The scan ports are cut in the functional mode, so their first and last pins are listed here and
# timed in the shift mode.
check_setup -unconstrained_endpoints -no_clock -verbose > $reports/6_check_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set cells 0
set area  0.0
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Placement: %d cells of the spine, %.0f um2" $cells $area]

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
