# ECO 1 finish: the spliced layout read back, its checks, the final views and timing on extracted wires

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/checks.tcl
source flow/eco/finish_timing.tcl
source tools/route_hooks.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
source flow/top/route_timing.tcl
read_def $::env(IN_DEF)
constrain_behind_tree

# The shift mode reads the ECO's own constraints behind the released ones.
foreach scene {ss_shift ff_shift} {
    set_mode $scene
    read_constraints $::env(ECO_SHIFT_SDC)
}

# Checks of placement and wiring
# The macros are not checked against the core here, since a database read from DEF takes its
# core from the rows alone, and the partitions stand between them.
check_placement -verbose
check_supplies
set_routing_layers -signal $min_routing_layer-$max_routing_layer
puts "ECO finish: [wiring_faults] wiring faults"
detailed_route -check_only -output_drc $::env(BUILD_DIR)/reports/3_finish.drc.rpt

# Final views
set final [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $final.def
write_verilog $final.v

# Timing on extracted wires
report_finish_timing 3_finish "ECO finish"
foreach scene $scenes {
    report_checks -path_delay max -scene $scene -through [get_pins $::env(ECO_GATE_NAME)/Y] \
        -format full_clock_expanded -digits 1 > $::env(BUILD_DIR)/reports/3_finish.gate_$scene.rpt
}
report_design_area
