# Timing of the top's stages behind the tree, at SS and FF, with the partitions' and PLL's views
# of each corner

set slow_libs [concat $::env(SLOW_LIBS) $::env(BLOCK_LIBS)]
set fast_libs [concat $::env(FAST_LIBS) $::env(FAST_BLOCK_LIBS)]
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}

# Constraints, once the database is read
# Port budgets count from the tree's mean arrival, so the SDC is read behind it, and on wire
# estimates, since each budget refers to the register pin nearest that mean when it is read. The
# functional SDC gives the bridge's tree the delay of the corner that a session names, so each
# corner gets a mode of its own, read with that corner named, and a scene of that mode. The SDC
# holds scan_en at 0, which hides the chains' flop-to-flop hold paths, so we free it here and
# hold repair sees them as the shift mode will.
#
# The shift mode gets scenes of its own as well, since the functional SDC cuts the scan ports.
set scenes {ss ff ss_shift ff_shift}
proc constrain_behind_tree {} {
    global slow_libs fast_libs
    set ::clock_tree_built 1
    foreach {scene libs} [list ss $slow_libs ff $fast_libs ss_shift $slow_libs ff_shift $fast_libs] {
        set_mode $scene
        define_scene $scene -mode $scene -liberty $libs
    }
    source flow/common/parasitics.tcl
    estimate_parasitics -placement
    foreach {scene role sdc} [list ss slow $::env(SDC_FILE) ff fast $::env(SDC_FILE) \
                                  ss_shift slow $::env(SHIFT_SDC_FILE) ff_shift fast $::env(SHIFT_SDC_FILE)] {
        set ::env(SIGNOFF_ROLE) $role
        set_mode $scene
        read_constraints $sdc
        set_propagated_clock [all_clocks]
        if {$sdc eq $::env(SDC_FILE)} {
            unset_case_analysis [get_ports scan_en]
        }
    }
    unset ::env(SIGNOFF_ROLE)
    set_dont_use $::env(DONT_USE)

    # The kit's delay cells are barred with its other small cells, but one of them stands for
    # several hold buffers.
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

proc report_corners {stage} {
    foreach corner $::scenes {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage [string toupper $corner] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}

proc write_timing_reports {stage} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    foreach corner $::scenes {
        report_checks -path_delay max -scene $corner -group_path_count 10 -format full_clock_expanded -digits 1 \
            > $reports/$stage.setup_$corner.rpt
        report_checks -path_delay min -scene $corner -group_path_count 10 -format full_clock_expanded -digits 1 \
            > $reports/$stage.hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
}
