# sgm_engine global placement, timing driven, around the fixed partitions and PLL

source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/libraries.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density

# Long wires to the north partitions and the ports get buffers before the cells are legalized.
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
