# sgm_engine timing repair behind the clock tree, setup and hold at SS and FF

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/checks.tcl
source flow/top/route_timing.tcl
read_db $::env(IN_DB)
constrain_behind_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Port buffers
# An input that meets logic, rather than one register or buffer, gets a buffer of its own beside
# the pin, so the SoC sees one known load at each port. The clocks and scan_en have their trees.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in {hclk ref_clk scan_en} || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && ([$master isSequential] || [string match BUF* [$master getName]])} continue
    set base [regsub -all {[][]} $name _]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + $port_buffer_inset}]]
    insert_buffer -buffer_cell $port_buffer_cell -location $location \
        -load_pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
        -buffer_name ${base}port_buffer -net_name ${base}port
    incr buffered
}
puts "Repair: $buffered input ports buffered"

estimate_parasitics -placement
report_corners "Tree"

# Limits, setup, then hold
# Hold repair keeps a setup margin, so that its buffers go on the short branches and not on
# nets that the long paths share.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "Repaired"
write_timing_reports 8_repair
report_design_area

check_supplies
check_macros

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
