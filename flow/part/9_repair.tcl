# sgm_part timing repair behind the clock tree, setup and hold at SS and FF

source flow/part/settings.tcl
source flow/part/route_settings.tcl
source flow/common/checks.tcl
source flow/part/route_timing.tcl
read_db $::env(IN_DB)
constrain_behind_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer

estimate_parasitics -placement
report_corners "Tree"

# Limits, setup, then hold
# Hold repair keeps a setup margin, so that its buffers go on the short branches and not on
# nets that the long paths share.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "Repaired"
write_timing_reports 9_repair
report_design_area

check_supplies
check_macros

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
