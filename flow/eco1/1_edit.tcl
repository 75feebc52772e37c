# ECO 1 edit on the released top: an AND gate of rst_n and the core reset ahead of the bridge_rst_n pin

source flow/top/settings.tcl
source flow/top/route_settings.tcl
read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets of the change
# The port buffer that drove the pin now drives the gate's A, rst_n joins its B, and its
# output takes over the port's net.
set gate_master [$db findMaster $::env(ECO_GATE_CELL)]
set port_net    [$block findNet bridge_rst_n]
set reset_net   [[$block findBTerm rst_n] getNet]
set driver      ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
if {$driver eq "" || $gate_master eq "NULL"} {
    error "ECO edit: no driver of bridge_rst_n or no cell $::env(ECO_GATE_CELL)"
}
set buffer [$driver getInst]
puts "ECO edit: bridge_rst_n is driven by [$buffer getName] ([[$buffer getMaster] getName])"

# Place of the gate
# It takes the run of fill cells nearest the middle of the port buffer and the two pins, so
# that only fill cells leave and no placed cell moves.
set pin_box    [[$block findBTerm bridge_rst_n] getBBox]
set reset_box  [[$block findBTerm rst_n] getBBox]
set buffer_box [$buffer getBBox]
set target_x [expr {([$pin_box xCenter] + [$reset_box xCenter] + [$buffer_box xCenter]) / 3}]
set target_y [expr {([$pin_box yCenter] + [$reset_box yCenter] + [$buffer_box yCenter]) / 3}]
set gate_width [$gate_master getWidth]
set reach      [expr {round(20.0 * $dbu)}]

set fills {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $target_x) > $reach || abs([$box yMin] - $target_y) > $reach} {
        continue
    }
    lappend fills [list [$box yMin] [$box xMin] [$box xMax] $inst]
}

set best ""
set best_distance ""
set run {}
foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
    lassign $fill y x_min x_max inst
    lassign [lindex $run end] last_y last_min last_max
    if {[llength $run] && ($y != $last_y || $x_min != $last_max)} {
        set run {}
    }
    lappend run $fill
    set run_min [lindex $run 0 1]
    if {$x_max - $run_min < $gate_width} {
        continue
    }
    # the gate ends on this fill cell; drop fill cells from the front that it does not need
    while {[llength $run] > 1 && $x_max - [lindex $run 1 1] >= $gate_width} {
        set run [lrange $run 1 end]
    }
    set x [expr {$x_max - $gate_width}]
    set distance [expr {abs($x + $gate_width / 2 - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y $run]
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "ECO edit: no run of fill cells $gate_width wide within $reach of the pins"
}
lassign $best gate_x gate_y run

set row_orient ""
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $gate_y && [$row_box xMin] <= $gate_x && [$row_box xMax] >= $gate_x + $gate_width} {
        set row_orient [$row getOrient]
    }
}
if {$row_orient eq ""} {
    error "ECO edit: no row at $gate_x $gate_y"
}

set removed {}
foreach fill $run {
    lappend removed [[lindex $fill 3] getName]
    odb::dbInst_destroy [lindex $fill 3]
}
puts "ECO edit: removed fill cells [join $removed { }]"

# Gate and connections
# A flipped row's origin is not the box's corner, so the gate is moved until its box is in place.
set gate [odb::dbInst_create $block $gate_master $::env(ECO_GATE_NAME)]
$gate setOrient $row_orient
$gate setLocation $gate_x $gate_y
set gate_box [$gate getBBox]
$gate setLocation [expr {2 * $gate_x - [$gate_box xMin]}] [expr {2 * $gate_y - [$gate_box yMin]}]
$gate setPlacementStatus PLACED

set core_net [odb::dbNet_create $block $::env(ECO_CORE_NET)]
$core_net setSigType SIGNAL
$driver disconnect
$driver connect $core_net
[$gate findITerm A] connect $core_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $port_net
puts [format "ECO edit: %s %s at (%.3f, %.3f) %s, %.1f um from the pins' and buffer's middle" \
    [$gate getName] [$gate_master getName] [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] \
    $row_orient [expr {double($best_distance) / $dbu}]]

# Wires of the changed nets
# They are routed again by the next stage, with every other net's wiring held.
set changed_nets {}
foreach net [list $port_net $reset_net $core_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend changed_nets [$net getName]
}
set changed_file [open $::env(BUILD_DIR)/changed_nets.txt w]
puts $changed_file [join $changed_nets \n]
close $changed_file

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

set final [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $final.def
