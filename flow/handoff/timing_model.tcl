# Liberty of the final top at one corner, in a session with only that corner's libraries

source flow/common/checks.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)

set timing_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A driving cell on a port would count into every arc of the view, so the view is refused while
# the SDC still sets one in this session.
write_sdc $::env(READ_SDC)
set file [open $::env(READ_SDC)]
set drivers [regexp -all -line {^set_driving_cell } [read $file]]
close $file
if {$drivers} {
    error "Views: $::env(SDC_FILE) sets $drivers driving cells with timing_views set"
}

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) $::env(OUT_LIB)
