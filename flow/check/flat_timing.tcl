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
set parasitics "parasitics $::env(DESIGN) $::env(TOP_SPEF)\n"
foreach part $parts {
    read_spef -path $part $::env(PART_SPEF)
    append parasitics "parasitics $part $::env(PART_SPEF) (read_spef -path $part)\n"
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
    # A pin on no net, such as a spare cell's output, drives nothing.
    set loads unknown
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] == 1 && [llength $net] == 0} {
        set loads 0
    } elseif {[llength $net] == 1} {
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

# Inputs and placements of the session, for the hand-off's reports
# The partitions' places come from the top's DEF beside its netlist. Without it the file is left
# unwritten, so that a hand-off that needs it stops, while the check itself goes on.
set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
set text "session [file tail $out]\n"
append text "constraints $::env(SDC_FILE) (corner $::env(SIGNOFF_ROLE))\n"
append text "netlist $::env(DESIGN) $::env(TOP_NETLIST)\n"
append text "netlist $::env(PART) $::env(PART_NETLIST)\n"
append text $parasitics
set top_def [file rootname $::env(TOP_NETLIST)].def
set placed {}
if {[file isfile $top_def]} {
    set channel [open $top_def]
    set units 1000
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name ref x y orient]
            && $ref eq $::env(PART)} {
            set location [format "%.3f %.3f" [expr {double($x) / $units}] [expr {double($y) / $units}]]
            lappend placed $name
            append text "placement $name at $location um, [dict get $orientations $orient] (DEF $orient), from $top_def\n"
        }
    }
    close $channel
}
if {[lsort $placed] eq $parts} {
    write_report $out/inputs.rpt $text
} else {
    puts "Flat timing: no placement of [join $parts {, }] in $top_def, so inputs.rpt is not written"
}

# Endpoints, timed and failing
# An endpoint that no clock or budget reaches keeps an infinite slack and is not counted as timed.
set text ""
with_output_to_variable unit_text { report_units }
append text $unit_text
set endpoints [sta::endpoints]
append text "endpoints [llength $endpoints]\n"
foreach {check side} {setup max hold min} {
    set timed 0
    set worst ""
    set total 0.0
    foreach pin $endpoints {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) >= 1e29} {
            continue
        }
        incr timed
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    set worst [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    append text [format "%s wns %s tns %.1f timed %d failing %d\n" \
        $check $worst $total $timed [sta::endpoint_violation_count $side]]
}
write_report $out/summary.rpt $text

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
