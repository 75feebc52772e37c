# sgm_engine global route on M2 to M7, with repair on the routes' parasitics

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/checks.tcl
source flow/top/route_timing.tcl
read_db $::env(IN_DB)
constrain_behind_tree

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Overflow from the router's final table, and the gcell edges that are short of real tracks
# (beyond the reserve that the adjustment holds back) from its last pass
proc route_overflow {log} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
        error "Global route: no congestion table in the router's output"
    }
    set short 0
    foreach line [split $log \n] {
        regexp {GRT-9038\].*, (\d+) edges short of tracks} $line -> short
    }
    list $overflow $short
}

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
tee -variable route_log "
    global_route -verbose -congestion_iterations $route_iterations \
        -congestion_report_file $reports/9_global_route.overflow.rpt
"
lassign [route_overflow $route_log] overflow short
puts "Global route: overflow $overflow over the reserve, $short gcell edges short of tracks"
estimate_parasitics -global_routing
report_corners "Global route"

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
tee -variable route_log "
    global_route -end_incremental -verbose -congestion_report_file $reports/9_global_route.overflow.rpt
"
lassign [route_overflow $route_log] overflow short
puts "Global route: overflow $overflow over the reserve, $short gcell edges short of tracks after repair"

estimate_parasitics -global_routing
report_corners "Repaired"
write_timing_reports 9_global_route
report_wire_length -summary -global_route
report_design_area
check_supplies

# Gate to detailed routing
set setup_slack [tcl::mathfunc::min {*}[lmap scene $scenes { expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12} }]]
set hold_slack  [tcl::mathfunc::min {*}[lmap scene $scenes { expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12} }]]
if {$short > 0 || $overflow > $route_overflow_limit || $setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
    error [format "Global route: %d edges short of tracks, overflow %d (limit %d), setup %.1f ps, hold %.1f ps (floors %.0f and %.0f ps)" \
        $short $overflow $route_overflow_limit $setup_slack $hold_slack $route_setup_floor $route_hold_floor]
}

write_db $::env(OUT_DB)
