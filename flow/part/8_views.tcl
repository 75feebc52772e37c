# sgm_part views for the top: abstract LEF, and Liberty of one corner a session

source flow/part/settings.tcl
source flow/common/checks.tcl
source tools/route_hooks.tcl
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

# A routed database is timed on its extracted wires, a placed one on estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set views [file dirname $::env(OUT_DB)]
file mkdir $views
write_timing_model -library_name $::env(DESIGN)_$::env(VIEW) -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$::env(VIEW).lib

# The abstract keeps the wires as drawn within a band along the edge and closes the rest, so the
# top router reaches each M4 pin between its neighbours' wires. Grown or whole-layer blockages
# covered the pin band and left the pins out of its reach.
# The pins' own metal inside that band comes out as blockage, which the Makefile then gives back
# to the pins.
if {$::env(VIEW) eq "slow"} {
    write_edge_abstract $views/$::env(DESIGN)_drawn.lef $::env(ABSTRACT_EDGE)
}
