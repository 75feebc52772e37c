# sgm_engine detailed route on M2 to M7

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/checks.tcl
source flow/top/route_timing.tcl
source tools/route_hooks.tcl
read_db $::env(IN_DB)
constrain_behind_tree

set block   [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Guides
# The database keeps the global route's guides. Should they be missing, the same route is
# made again, which the router does alike from the same placement.
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set guided 1
        break
    }
}
if {!$guided} {
    puts "Detailed route: no guides in [file tail $::env(IN_DB)], global route again"
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    global_route -congestion_iterations $route_iterations
}

# Route
# The time limit stops a route that does not converge, with its violations left for the report.
set started [clock seconds]
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/10_detail_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1
puts "Detailed route: [expr {[clock seconds] - $started}] s"

# Repair on extracted wires
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
report_corners "Routed"
repair_on_routes $setup_margin $hold_margin $extraction_rules
puts "Detailed route: [mend_route_markers] markers left after the routed repair"
extract_parasitics -ext_model_file $extraction_rules
report_corners "Repaired"
write_timing_reports 10_detail_route
puts "Detailed route: [expr {[clock seconds] - $started}] s with the repair"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
