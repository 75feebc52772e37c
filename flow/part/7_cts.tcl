# sgm_part trial clock tree on the placed partition

source flow/part/settings.tcl
source flow/common/checks.tcl
source flow/common/libraries.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Tree
# The skew bound keeps the tree builder from trading skew for slack, since the partition's
# leaves must stay within their window for the port budgets.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
detailed_placement
check_placement -verbose

# Insertion delay and skew at SS with the late derate
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/7_cts.setup.rpt

# Leaf arrivals: every register and macro clock pin, late at SS
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [list $late [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set early  [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set mean   [expr {[tcl::mathop::+ {*}[lmap pair $arrivals { lindex $pair 0 }]] / [llength $arrivals]}]
puts [format "Clock tree: %d leaves, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps (budget %.0f ps, window %.0f ps)" \
    [llength $arrivals] $early $latest $mean [expr {$latest - $early}] $cts_insertion_budget $cts_leaf_window]
puts "Clock tree: earliest [lindex $arrivals 0 1], latest [lindex $arrivals end 1]"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
