# Flat timing of the top and its partitions with extracted wires, one mode and corner a session

source flow/common/checks.tcl

set out $::env(CHECK_DIR)
file mkdir $out

proc write_report {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Inputs
set missing {}
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF SDC_FILE} {
    if {![file isfile $::env($name)]} {
        lappend missing $::env($name)
    }
}
foreach lib $::env(CHECK_LIBS) {
    if {![file isfile $lib]} {
        lappend missing $lib
    }
}
if {[llength $missing]} {
    error "Flat timing: missing [join $missing {, }]"
}

# Both levels
# The partition's netlist defines its module, so its four instances are timed cell by cell.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

set parts [lsort [lmap cell [get_cells -filter "ref_name == $::env(PART)" *] { get_full_name $cell }]]
if {![llength $parts]} {
    error "Flat timing: $::env(DESIGN) has no instance of $::env(PART)"
}

# Parasitics
read_spef $::env(TOP_SPEF)
foreach part $parts {
    read_spef -path $part $::env(PART_SPEF)
}

# Drivers without parasitics are listed with the count of pins that they drive, since a driver
# on an open net (an unused adder output, an unread input port) has nothing to annotate.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
append text "\nLoads of unannotated drivers\n"
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set loads unknown
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
        with_output_to_variable report { report_net $net }
        regexp {Number of loads: (\d+)} $report -> loads
    }
    append text "load $name $loads\n"
}
write_report $out/annotation.rpt $text

# Constraints behind the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Slack
with_output_to_variable text {
    report_units
    puts "parts $parts"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
}
write_report $out/slack.rpt $text
report_checks -path_delay max -group_path_count 10 -format full_clock -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -digits 1 > $out/hold.rpt

# Paths across each partition's edge, into it and out of it
# A path through a pin is any path on that pin's net, so the clock pin is left out, since every
# launch passes it, and paths out must end outside, since an output's net also feeds the inside.
set endpoints {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    lappend endpoints [list [get_full_name $pin] $pin]
}
foreach part $parts {
    set name [lindex [split $part /] end]
    set inputs {}
    foreach pin [get_pins $part/* -filter "direction == input"] {
        if {[get_full_name $pin] ne "$part/$::env(CHECK_PART_CLOCK_PIN)"} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins $part/* -filter "direction == output"]
    set outside {}
    foreach endpoint $endpoints {
        if {![string match $part/* [lindex $endpoint 0]]} {
            lappend outside [lindex $endpoint 1]
        }
    }
    foreach {side path} [list in [list -through $inputs] out [list -through $outputs -to $outside]] {
        report_checks -path_delay max {*}$path -group_path_count 5 -format full_clock -digits 1 \
            > $out/boundary_${name}_${side}_setup.rpt
        report_checks -path_delay min {*}$path -group_path_count 5 -format full_clock -digits 1 \
            > $out/boundary_${name}_${side}_hold.rpt
    }
}

# AXI ports against the bridge's clock
# One path to each endpoint, so that the input reports name every register that an AXI input
# reaches, and the output reports the worst register behind each output.
if {[llength [get_clocks -quiet bridge_clk]]} {
    foreach {side direction} {in -from out -to} {
        report_checks -path_delay max $direction [get_clocks bridge_clk] -group_path_count 2000 -endpoint_path_count 1 \
            -format full_clock -digits 1 > $out/axi_${side}_setup.rpt
        report_checks -path_delay min $direction [get_clocks bridge_clk] -group_path_count 2000 -endpoint_path_count 1 \
            -format full_clock -digits 1 > $out/axi_${side}_hold.rpt
    }
}

# Clock arrivals
# Every register and SRAM clock pin on the PLL's clock, the partitions' and the spine's, the
# exported clock's port and each partition's clock pin. Clock gates are points of the tree, not sinks.
set clock $::env(CHECK_CLOCK)
set text ""
foreach pin [all_registers -clock $clock -clock_pins] {
    set kind [expr {[get_property [get_property $pin instance] ref_name] in $::env(CHECK_SRAMS) ? "sram" : "register"}]
    append text "sink [get_full_name $pin] $kind\n"
    with_output_to_variable arrival { report_arrival -digits 2 $pin }
    append text $arrival
}
foreach port [get_ports -quiet $::env(CHECK_EXPORTED_PORT)] {
    append text "port [get_full_name $port]\n"
    with_output_to_variable arrival { report_arrival -digits 2 $port }
    append text $arrival
}
foreach part $parts {
    foreach pin [get_pins -quiet $part/$::env(CHECK_PART_CLOCK_PIN)] {
        append text "pin [get_full_name $pin]\n"
        with_output_to_variable arrival { report_arrival -digits 2 $pin }
        append text $arrival
    }
}
write_report $out/arrivals.rpt $text
puts "Flat timing: reports in $out"
