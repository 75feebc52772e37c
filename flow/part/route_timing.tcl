# Timing of the stages behind the tree, at SS and FF

define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}

# Constraints, once the database is read
# Port budgets count from the tree's mean arrival, so the SDC is read behind it. The functional
# SDC holds scan_en at 0, which hides the chains' flop-to-flop hold paths, so we free it here
# and hold repair sees them as the shift mode will. The macros' typical view stands for every
# corner, so their clock pins carry the SDC's hold uncertainty plus a margin of their own.
proc constrain_behind_tree {} {
    global clock_hold_uncertainty sram_hold_margin
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    source flow/common/parasitics.tcl
    set_dont_use $::env(DONT_USE)

    # The kit's delay cells are barred with its other small cells, but one of them stands for
    # two or three hold buffers, which keeps the SRAMs' pin edges clear for routing.
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

    unset_case_analysis [get_ports scan_en]

    set clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && is_clock"]
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_margin}] $clock_pins
}

proc report_corners {stage} {
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage [string toupper $corner] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

proc write_timing_reports {stage} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    foreach corner {ss ff} {
        report_checks -path_delay max -scene $corner -group_path_count 10 -format full_clock_expanded -digits 1 \
            > $reports/$stage.setup_$corner.rpt
        report_checks -path_delay min -scene $corner -group_path_count 10 -format full_clock_expanded -digits 1 \
            > $reports/$stage.hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
}
