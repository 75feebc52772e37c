# Synthesis of one level with gatesyn; tools.mk passes the design through the environment.

set top      $env(SYNTH_TOP)
set out      $env(SYNTH_OUT)
set sources  $env(SYNTH_FILES)
set boxes    [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]

set_thread_count $env(THREADS)

# Libraries: the slow corner's cells first, since the first file sets the units, then the macros
foreach lib [concat $env(SYNTH_LIBS) $env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Cells kept out of the netlist
# DFFHQx4 and the falling-edge flops have no scan twin of the same polarity, and the scan
# flops themselves are swapped in by the layout flow after the floorplan.
set_dont_use $env(SYNTH_DONT_USE)

# Registers stay as written, so that the sign-off rtl check and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl -top $top -unit_per_file {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
