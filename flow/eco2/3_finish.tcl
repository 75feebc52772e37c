# ECO 2 finish: the spliced layout read back, dont_touch again, checks, final views and timing on
# extracted wires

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

foreach scene {ss_shift ff_shift} {
    set_mode $scene
    read_constraints $::env(ECO_SHIFT_SDC)
}

# Used spares
set used {}
set roles [dict create]
set file [open $::env(USED_SPARES)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line] inst master role
    lappend used $inst
    dict set roles $role $inst
}
close $file

# Unclocked registers
# The spare flops' clock pins are expected there, as in release 1.2, but for the used one, which
# now hangs on the core clock's leaf.
source flow/spares/check_setup.tcl
set used_flops [lsearch -all -inline $used spare_g*_sdfh]
foreach scene {ss ff} {
    set_mode $scene
    check_spare_setup $::env(BUILD_DIR)/reports/3_finish.check_setup_$scene.rpt 0 $used_flops
}

# Every spare and tie cell, used or not, is kept from repair and resizing, as in release 1.2.
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr marked
    }
}
puts "ECO 2 finish: dont_touch set on $marked spare and tie cells, [llength $used] of them used"

# Checks of placement and wiring
check_placement -verbose
check_supplies
set_routing_layers -signal $min_routing_layer-$max_routing_layer
puts "ECO 2 finish: [wiring_faults] wiring faults"
detailed_route -check_only -output_drc $::env(BUILD_DIR)/reports/3_finish.drc.rpt

# Final views
set final [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $final.def
write_verilog $final.v

# Timing on extracted wires
# Beside the usual reports: the new input path against the rd_axi_rresp[1] path into data_error,
# the compare into the error register, and the clock at every sink of the pin registers' leaf.
report_finish_timing 3_finish "ECO 2 finish"
set reports $::env(BUILD_DIR)/reports
foreach scene $scenes {
    foreach {name port} {rlast rd_axi_rlast rresp {rd_axi_rresp[1]}} {
        foreach {kind delay} {setup max hold min} {
            report_checks -path_delay $delay -scene $scene -from [get_ports $port] -format full_clock_expanded \
                -digits 1 > $reports/3_finish.${name}_${kind}_$scene.rpt
        }
    }
    report_checks -path_delay max -scene $scene -through [get_pins [dict get $roles rlast_match_gate]/Y] \
        -format full_clock_expanded -digits 1 > $reports/3_finish.compare_$scene.rpt
}
report_design_area
