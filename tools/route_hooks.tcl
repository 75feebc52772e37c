# Routing steps that the layout tool has as commands of its own, outside OpenROAD's set. The flow
# scripts call these procedures, so that another tool needs only this file rewritten.

# Repair on extracted wires after detailed routing, with the changes routed
proc repair_on_routes {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# Mends the router's markers that remain and returns their count
proc mend_route_markers {} {
    finish_route
}

# Opens, dead ends and rings of wire, by metal alone; returns their count
proc wiring_faults {} {
    check_wiring
}

# Extraction handed to the timer alone, without the list of couplings, where faults of the layout
# only warn
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Abstract of a hardened block that keeps the wires as drawn within 'edge' um of its boundary
# and closes the rest
proc write_edge_abstract {file edge} {
    write_abstract_lef -bloat_factor 0 -edge_detail $edge $file
}
