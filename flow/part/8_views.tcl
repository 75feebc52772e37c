# sgm_part views for the top: abstract LEF, and Liberty of one corner a session

source flow/part/settings.tcl
source flow/common/checks.tcl
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(IN_DB)

# The views carry the trial tree's latency, so the top can aim each partition pin at its target.
set partition_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
estimate_parasitics -placement

set views [file dirname $::env(OUT_DB)]
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$::env(VIEW).lib
if {$::env(VIEW) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}
