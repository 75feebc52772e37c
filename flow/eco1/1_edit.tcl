# ECO 1 edit on the released top: an AND gate of rst_n and the core reset ahead of the bridge_rst_n pin

source flow/top/settings.tcl
source flow/top/route_settings.tcl
read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO edit: [$net getName] has no driver"
}

# Nets of the change
# Every port keeps a buffer between its pin and the logic. The gate takes the old port buffer's
# output and the buffered rst_n, and a new port buffer drives the pin from it.
set gate_master   [$db findMaster $::env(ECO_GATE_CELL)]
set buffer_master [$db findMaster $port_buffer_cell]
if {$gate_master eq "NULL" || $buffer_master eq "NULL"} {
    error "ECO edit: no cell $::env(ECO_GATE_CELL) or $port_buffer_cell"
}
set port_net   [$block findNet bridge_rst_n]
set old_driver [driver_of $port_net]
set old_buffer [$old_driver getInst]

set reset_buffer ""
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"
        && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set reset_buffer [$iterm getInst]
    }
}
if {$reset_buffer eq ""} {
    error "ECO edit: rst_n reaches no buffer"
}
set reset_net [[$reset_buffer findITerm Y] getNet]
puts "ECO edit: bridge_rst_n is driven by [$old_buffer getName] ([[$old_buffer getMaster] getName]),\
    rst_n is buffered by [$reset_buffer getName] onto [$reset_net getName]"

# Places
# Each new cell takes the run of fill cells nearest its target, so that only fill cells leave
# and no placed cell moves: the gate between the old port buffer and rst_n's buffer, the new
# port buffer beside the pin.
proc place_in_fill {inst target_x target_y} {
    global block dbu
    set width [[$inst getMaster] getWidth]
    set reach [expr {round(20.0 * $dbu)}]

    set fills {}
    foreach other [$block getInsts] {
        if {![string match FILLER* [[$other getMaster] getName]]} {
            continue
        }
        set box [$other getBBox]
        if {abs([$box xMin] - $target_x) > $reach || abs([$box yMin] - $target_y) > $reach} {
            continue
        }
        lappend fills [list [$box yMin] [$box xMin] [$box xMax] $other]
    }

    set best ""
    set best_distance ""
    set run {}
    foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
        lassign $fill y x_min x_max
        lassign [lindex $run end] last_y last_min last_max
        if {[llength $run] && ($y != $last_y || $x_min != $last_max)} {
            set run {}
        }
        lappend run $fill
        if {$x_max - [lindex $run 0 1] < $width} {
            continue
        }
        # the cell ends on this fill cell; fill cells in front that it does not need stay
        while {[llength $run] > 1 && $x_max - [lindex $run 1 1] >= $width} {
            set run [lrange $run 1 end]
        }
        set x [expr {$x_max - $width}]
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $x $y $run]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO edit: no run of fill cells $width wide within $reach of ($target_x, $target_y)"
    }
    lassign $best x y run

    set orient ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq ""} {
        error "ECO edit: no row at $x $y"
    }
    set removed {}
    foreach fill $run {
        lappend removed [[lindex $fill 3] getName]
        odb::dbInst_destroy [lindex $fill 3]
    }

    # A flipped row's origin is not the box's corner, so the cell is moved until its box is in place.
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus PLACED
    puts [format "ECO edit: %s %s at (%.3f, %.3f) %s, %.1f um from its target, in place of %s" \
        [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $orient [expr {double($best_distance) / $dbu}] [join $removed {, }]]
}

set gate   [odb::dbInst_create $block $gate_master $::env(ECO_GATE_NAME)]
set buffer [odb::dbInst_create $block $buffer_master $::env(ECO_BUFFER_NAME)]
set old_box   [$old_buffer getBBox]
set reset_box [$reset_buffer getBBox]
set pin_box   [[$block findBTerm bridge_rst_n] getBBox]
place_in_fill $gate [expr {([$old_box xCenter] + [$reset_box xCenter]) / 2}] \
    [expr {([$old_box yCenter] + [$reset_box yCenter]) / 2}]
place_in_fill $buffer [$pin_box xCenter] [$pin_box yCenter]

# Connections
set core_net [odb::dbNet_create $block $::env(ECO_CORE_NET)]
set gate_net [odb::dbNet_create $block $::env(ECO_GATE_NET)]
$core_net setSigType SIGNAL
$gate_net setSigType SIGNAL
$old_driver disconnect
$old_driver connect $core_net
[$gate findITerm A] connect $core_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gate_net
[$buffer findITerm A] connect $gate_net
[$buffer findITerm Y] connect $port_net

# Wires of the changed nets
# They are routed again by the next stage, with every other net's wiring held.
set changed_nets {}
foreach net [list $port_net $reset_net $core_net $gate_net] {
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
