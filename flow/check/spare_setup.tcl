# The spare finish's check of unclocked pins on a partition DEF, read as the spare finish reads it

source flow/part/settings.tcl
source flow/part/route_settings.tcl
source flow/common/checks.tcl
source tools/route_hooks.tcl
source flow/spares/check_setup.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
source flow/part/route_timing.tcl
read_def $::env(IN_DEF)
constrain_behind_tree

set used [expr {[info exists ::env(USED_FLOPS)] ? $::env(USED_FLOPS) : {}}]
check_spare_setup $::env(SETUP_REPORT) 1 $used
