# sgm_engine timing repair behind the clock tree, setup and hold at SS and FF

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/common/checks.tcl
source flow/top/route_timing.tcl
read_db $::env(IN_DB)
constrain_behind_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Port buffers
# Every input but the clocks drives one buffer of its own beside its pin, so the SoC sees one
# known load at each port, and every output is driven by one. scan_en's tree root serves as its
# buffer, and the exported clock's chain ends on a buffer beside its port.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc pin_location {bterm} {
    global dbu port_buffer_inset
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + $port_buffer_inset}]
}
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$name in {hclk ref_clk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set base [regsub -all {[][]} $name _]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        if {![llength $loads]} continue
        set first [[[lindex $loads 0] getInst] getMaster]
        if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
        insert_buffer -buffer_cell $port_buffer_cell -location [pin_location $bterm] \
            -load_pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
            -buffer_name ${base}port_buffer -net_name ${base}port
        incr buffered
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        if {![llength $drivers]} continue
        set driver [[lindex $drivers 0] getMaster]
        if {[llength $drivers] == 1 && [string match BUF* [$driver getName]] && [$net getITermCount] == 1} continue
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${base}port_buffer]
        lassign [pin_location $bterm] x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        # The port keeps its net's name, so that a netlist joins them by name.
        set port_name [$net getName]
        $net rename ${base}core
        set port_net [odb::dbNet_create $block $port_name]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        incr buffered
    }
}

# The repair below may otherwise remove a port buffer whose load is a single gate, which leaves the
# port on logic (seen on four AHB inputs and rst_n), so every port's one buffer is kept as it is.
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {hclk ref_clk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        $buffer setDoNotTouch 1
        incr kept
    }
}
global_connect
detailed_placement
puts "Repair: $buffered ports buffered"
puts "Repair: $kept port buffers kept from the repair"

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
