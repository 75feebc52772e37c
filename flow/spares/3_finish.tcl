# Spare groups, finish: the spliced layout read back, dont_touch again, checks, final views and
# timing on extracted wires

set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/$level/route_settings.tcl
source flow/common/checks.tcl
source flow/eco/finish_timing.tcl
source tools/route_hooks.tcl
source flow/spares/check_setup.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
source flow/$level/route_timing.tcl
read_def $::env(IN_DEF)
constrain_behind_tree

# The top's shift mode reads ECO 1's constraints behind the released ones.
if {[info exists ::env(ECO_SHIFT_SDC)]} {
    foreach scene {ss_shift ff_shift} {
        set_mode $scene
        read_constraints $::env(ECO_SHIFT_SDC)
    }
}

# Spare flops
# Any finding besides the spare flops' clock pins stops the partition. At the top, whose functional
# mode cuts the scan ports, the findings are written to a report as in its placement stage.
if {$level eq "part"} {
    check_spare_setup $::env(BUILD_DIR)/reports/3_finish.check_setup.rpt 1
} else {
    foreach scene {ss ff} {
        set_mode $scene
        check_spare_setup $::env(BUILD_DIR)/reports/3_finish.check_setup_$scene.rpt 0
    }
}

# A DEF carries no dont_touch, so the spares and their tie cells get it again here.
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr marked
    }
}
if {$marked == 0} {
    error "Spare finish: no spare cells in $::env(IN_DEF)"
}
puts "Spare finish: dont_touch set on $marked spare and tie cells"

# Checks of placement and wiring
# The macros are not checked against the core here, since a database read from DEF takes its
# core from the rows alone.
check_placement -verbose
check_supplies
set_routing_layers -signal $min_routing_layer-$max_routing_layer
puts "Spare finish: [wiring_faults] wiring faults"
detailed_route -check_only -output_drc $::env(BUILD_DIR)/reports/3_finish.drc.rpt

# Final views
set final [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $final.def
write_verilog $final.v

# Timing on extracted wires
report_finish_timing 3_finish "Spare finish"
report_design_area
