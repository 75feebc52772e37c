# Spare groups on a routed level, in place of fill cells: no placed cell moves

set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/$level/route_settings.tcl
source flow/spares/settings.tcl
read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set build $::env(BUILD_DIR)

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Blockages
# Macros with their halos, placement blockages, and the band along each die edge
set die [$block getDieArea]
set keep [expr {round($spare_edge_keep($level) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
lappend blocked [list $die_x0 $die_y0 [expr {$die_x0 + $keep}] $die_y1] \
    [list [expr {$die_x1 - $keep}] $die_y0 $die_x1 $die_y1] \
    [list $die_x0 $die_y0 $die_x1 [expr {$die_y0 + $keep}]] \
    [list $die_x0 [expr {$die_y1 - $keep}] $die_x1 $die_y1]

# Places where an earlier round left a spare's pin out of the router's reach. They are kept out of
# the plan, so that the groups' points stay where they were.
set avoided {}
if {[info exists ::env(SPARE_AVOID)] && [file exists $::env(SPARE_AVOID)]} {
    set avoid [open $::env(SPARE_AVOID)]
    while {[gets $avoid line] >= 0} {
        if {[llength $line] != 4} {
            error "Spare edit: unparsed line in $::env(SPARE_AVOID): $line"
        }
        lappend avoided $line
        puts "Spare edit: avoiding $line"
    }
    close $avoid
}

proc is_blocked {x0 y0 x1 y1} {
    global blocked avoided
    foreach box [concat $blocked $avoided] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Geometry for the plan
# Fill cells of the RVT flavour are indexed by row, the rest of the standard cells are the cells
# that the groups must reach.
set geometry [open $build/spare_geometry.txt w]
puts $geometry "die [um $die_x0] [um $die_y0] [um $die_x1] [um $die_y1]"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $geometry "row [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach box $blocked {
    puts $geometry "block [join [lmap value $box {um $value}]]"
}
array set fill_rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[string match FILLER* $name]} {
        if {[lsearch -exact $spare_fill_cells $name] >= 0} {
            lappend fill_rows([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
            puts $geometry "fill [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        }
    } elseif {![string match TAPCELL* $name] && ![string match DECAP* $name]} {
        puts $geometry "cell [um [$box xCenter]] [um [$box yCenter]]"
    }
}
close $geometry
foreach y [array names fill_rows] {
    set fill_rows($y) [lsort -integer -index 0 $fill_rows($y)]
}

# Plan
set per_group [expr {[llength $spare_cells] / 2}]
exec $::env(PYTHON) scripts/spare_plan.py --geometry $build/spare_geometry.txt --summary $::env(SYNTH_SUMMARY) \
    --fraction $spare_fraction --per-group $per_group --reach $spare_reach --spread $spare_spread \
    --narrowest $spare_narrowest($level) --plan $build/spare_plan.txt > $build/spare_plan.log
puts [read [open $build/spare_plan.log]]

# Wiring on the lowest layers
# ASAP7 cells draw M1 and, in the flops, M2, so a spare must not land under another net's M1 or M2
# wire or via. Those shapes are indexed by row band.
set band [[lindex [$block getRows] 0] getBBox]
set band [expr {[$band yMax] - [$band yMin]}]
set low_layers {M1 M2}
array set wiring {}
proc index_box {layer x0 y0 x1 y1} {
    global wiring band
    for {set row [expr {$y0 / $band}]} {$row <= $y1 / $band} {incr row} {
        lappend wiring($layer,$row) [list $x0 $y0 $x1 $y1]
    }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $low_layers} {
                    index_box [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer in $low_layers} {
                set box [$shape getBox]
                index_box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# A master's M1 and M2 shapes other than its supply pins, in its own frame
proc low_shapes {master} {
    global low_layers master_shapes
    set name [$master getName]
    if {[info exists master_shapes($name)]} {
        return $master_shapes($name)
    }
    set boxes {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] in $low_layers} {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] in $low_layers} {
                    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set master_shapes($name) $boxes
    return $boxes
}

# Whether a master placed with its box at (x, y), flipped in a FS row, would touch other wiring
set wire_clearance [expr {round(0.036 * $dbu)}]
proc hits_wiring {master x y flipped} {
    global wiring band wire_clearance
    set height [$master getHeight]
    foreach shape [low_shapes $master] {
        lassign $shape layer x0 y0 x1 y1
        if {$flipped} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        set x0 [expr {$x + $x0 - $wire_clearance}]
        set x1 [expr {$x + $x1 + $wire_clearance}]
        set y0 [expr {$y + $y0 - $wire_clearance}]
        set y1 [expr {$y + $y1 + $wire_clearance}]
        for {set row [expr {$y0 / $band}]} {$row <= $y1 / $band} {incr row} {
            if {![info exists wiring($layer,$row)]} {
                continue
            }
            foreach box $wiring($layer,$row) {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Places
# Each cell takes the run of RVT fill cells nearest its group's point, within a few rows, and the
# fill cells that it covers leave.
array set row_orient {}
foreach row [$block getRows] {
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
proc row_flipped {y} {
    global row_orient
    return [expr {[info exists row_orient($y)] && $row_orient($y) eq "MX"}]
}

proc place_in_fill {inst target_x target_y} {
    global block dbu fill_rows spare_search
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach [expr {round($spare_search * $dbu)}]

    set best ""
    set best_distance ""
    foreach y [array names fill_rows] {
        if {abs($y - $target_y) > $reach} {
            continue
        }
        set run {}
        set index 0
        foreach fill $fill_rows($y) {
            lassign $fill x_min x_max
            if {abs($x_min - $target_x) > $reach} {
                incr index
                continue
            }
            if {[llength $run] && $x_min != [lindex $run end 1]} {
                set run {}
            }
            lappend run [list $x_min $x_max $index]
            incr index
            while {[llength $run] > 1 && $x_max - [lindex $run 1 0] >= $width} {
                set run [lrange $run 1 end]
            }
            if {$x_max - [lindex $run 0 0] < $width} {
                continue
            }
            set x [expr {$x_max - $width}]
            set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
            if {$best ne "" && $distance >= $best_distance} {
                continue
            }
            if {[is_blocked $x $y $x_max [expr {$y + $height}]]
                || [hits_wiring [$inst getMaster] $x $y [row_flipped $y]]} {
                continue
            }
            set best [list $x $y [lmap piece $run {lindex $piece 2}]]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "Spare edit: no run of RVT fill [um $width] um wide within $spare_search um of ([um $target_x], [um $target_y])"
    }
    lassign $best x y indices

    set orient ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq ""} {
        error "Spare edit: no row at ([um $x], [um $y])"
    }
    foreach index [lsort -integer -decreasing $indices] {
        set fill [lindex $fill_rows($y) $index]
        odb::dbInst_destroy [$block findInst [lindex $fill 2]]
        set fill_rows($y) [lreplace $fill_rows($y) $index $index]
    }

    # A flipped row's origin is not the box's corner, so the cell is moved until its box is in place.
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus PLACED
}

# Groups
# Every input of a group, the flop's clock, data, scan input and scan enable too, is on its tie
# cell's net, and every output stays free.
set tie_master [$db findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
    error "Spare edit: no cell $spare_tie_cell"
}
set changed_nets {}
set spare_insts {}
set spares 0
set plan [open $build/spare_plan.txt]
while {[gets $plan line] >= 0} {
    lassign $line group x y
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]

    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    place_in_fill $tie $target_x $target_y
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    $tie_net setSigType SIGNAL
    foreach iterm [$tie getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
        }
    }
    set members [list $tie]

    foreach {kind cell} $spare_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "Spare edit: no cell $cell"
        }
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        place_in_fill $inst $target_x $target_y
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                $iterm connect $tie_net
            }
        }
        lappend members $inst
        incr spares
    }
    lappend spare_insts {*}$members
    lappend changed_nets [$tie_net getName]
    puts [format "Spare edit: %s at (%s, %s), %d cells on %s" $group $x $y [llength $members] [$tie_net getName]]
}
close $plan
puts "Spare edit: $spares spares in [llength $changed_nets] groups"

set changed_file [open $build/changed_nets.txt w]
puts $changed_file [join $changed_nets \n]
close $changed_file

# Fill the gaps left beside the new cells
# A database read from DEF, as ECO 1's top is, keeps no rules for global_connect, so the supply
# pins of the new cells and fill are joined to the rails' nets here.
filler_placement $filler_cells
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set joined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            $iterm connect [dict get $supplies $type]
            incr joined
        }
    }
}
puts "Spare edit: $joined supply pins joined to VDD and VSS"

# Every spare and tie cell is kept from repair and resizing.
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
check_placement -verbose

set final [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $final.def
