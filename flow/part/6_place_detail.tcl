# sgm_part detailed placement, with repair of limits and setup on ideal clocks

source flow/part/settings.tcl
source flow/common/checks.tcl
source flow/common/libraries.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

check_placement -verbose
check_constraints
check_supplies
check_macros

# Placed timing at SS, ideal clocks
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} -digits 1 \
    > $reports/6_place_detail.setup.rpt
report_failing_paths -format tsv -slack_max 50 -file $reports/6_place_detail.failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_detail.limits.rpt
report_design_area

# Left-path loop, the worst path into each stage
set loop [open $reports/6_place_detail.loop.rpt w]
foreach {stage pattern} $loop_stages {
    set ends [get_cells -quiet $pattern]
    if {![llength $ends]} {
        error "Placement: no register of loop stage $stage matches $pattern"
    }
    with_output_to_variable text { report_checks -path_delay max -to $ends -format full -digits 1 }
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    puts "Loop stage $stage: slack $slack ps"
    puts $loop "Loop stage $stage ($pattern)\n$text"
}
close $loop

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
