# sgm_engine finish: fill, the final database, DEF and netlist, and timing on extracted wires

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/checks.tcl
source flow/top/route_timing.tcl
source flow/eco/finish_timing.tcl
source tools/route_hooks.tcl
read_db $::env(IN_DB)
constrain_behind_tree

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# Checks of the wiring
set_routing_layers -signal $min_routing_layer-$max_routing_layer
puts "Finish: [wiring_faults] wiring faults"
detailed_route -check_only -output_drc $reports/11_finish.drc.rpt

# Final views
# They are written ahead of extraction, which drops the router's patches from the database.
set final [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $final.def
write_verilog $final.v

# Timing on extracted wires
report_finish_timing 11_finish "Routed"
report_design_area
