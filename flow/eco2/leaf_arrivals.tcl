# Clock arrival at every sink of one net, at SS and FF on extracted wires, for the comparison of a
# clock leaf before and after a stub was added to it

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/checks.tcl
source tools/route_hooks.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
source flow/top/route_timing.tcl
read_def $::env(IN_DEF)
constrain_behind_tree
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# Each sink's clock arrival is read from the launch side of its worst path, where the expanded clock
# path ends on the sink's pin.
set out [open $::env(OUT_FILE) w]
foreach scene {ss ff} {
    foreach pin [get_pins -of_objects [get_nets $::env(LEAF)] -filter "direction == input"] {
        set name [get_full_name $pin]
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scene $scene -from [get_pins $inst/CLK] -format full_clock_expanded -digits 2
            }
            set arrival ""
            foreach line [split $text \n] {
                if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+\^\s+(\S+)\s} $line -> step time point] && $point eq $name} {
                    set arrival $time
                    break
                }
            }
            if {$arrival eq ""} {
                error "Leaf arrivals: no arrival at $name in the $delay path at [string toupper $scene]"
            }
            puts $out "$scene $delay $name $arrival"
        }
    }
}
close $out
