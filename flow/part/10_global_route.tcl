# sgm_part global route on M2 to M6, with repair on the routes' parasitics

source flow/part/settings.tcl
source flow/part/route_settings.tcl
source flow/common/checks.tcl
source flow/part/route_timing.tcl
read_db $::env(IN_DB)
constrain_behind_tree

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Overflow from the router's final table
proc route_overflow {log} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
        error "Global route: no congestion table in the router's output"
    }
    return $overflow
}

# Route
# The router accepts a few gcell edges over the adjusted capacity where real tracks are free,
# so the stage counts the overflow itself.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
tee -variable route_log "
    global_route -verbose -congestion_iterations $route_iterations \
        -congestion_report_file $reports/10_global_route.overflow.rpt
"
puts "Global route: overflow [route_overflow $route_log]"
estimate_parasitics -global_routing
report_corners "Global route"

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose
tee -variable route_log "
    global_route -end_incremental -verbose -congestion_report_file $reports/10_global_route.overflow.rpt
"
set overflow [route_overflow $route_log]
puts "Global route: overflow $overflow after repair"

estimate_parasitics -global_routing
report_corners "Repaired"
write_timing_reports 10_global_route
report_wire_length -summary -global_route
report_design_area
check_supplies

# Gate to detailed routing
# The detailed route costs most of the flow's time, so it starts only where timing on the
# global routes is close enough for a routed repair to finish it.
set slow [sta::find_scene ss]
set fast [sta::find_scene ff]
set setup_slack [expr {min([sta::worst_slack_scene $slow max], [sta::worst_slack_scene $fast max]) * 1e12}]
set hold_slack  [expr {min([sta::worst_slack_scene $slow min], [sta::worst_slack_scene $fast min]) * 1e12}]
if {$overflow > 0 || $setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
    error [format "Global route: overflow %d, setup %.1f ps, hold %.1f ps, against 0 and floors of %.0f and %.0f ps" \
        $overflow $setup_slack $hold_slack $route_setup_floor $route_hold_floor]
}

write_db $::env(OUT_DB)
