# Checks that stop a stage

# Constraints are read through this, since a name that matches nothing is only a warning.
proc read_constraints {file} {
    with_output_to_variable text { read_sdc $file }
    puts -nonewline $text
    if {[regexp -line {^.*(not found|does nothing|matches nothing).*$} $text line]} {
        error "Constraints: $file names something that the design lacks: $line"
    }
}

proc check_constraints {} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock -verbose }
    puts -nonewline $text
    if {[regexp -line {^Warning: There (is|are) .*$} $text line]} {
        error "Constraints: $line"
    }
}

# Before placement the grid is checked as a floorplan, since no cell stands on a rail yet.
proc check_supplies {{floorplan 0}} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $unconnected]} {
        error "Supplies: [llength $unconnected] supply pins are on no net, such as [lindex $unconnected 0]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}[expr {$floorplan ? "-floorplanning" : ""}]
    }
}

# Every macro lies in the core, fixed, on the manufacturing grid, and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "Macros: $name is not fixed ([$inst getPlacementStatus])"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "Macros: $name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            error "Macros: $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "Macros: $name and $other_name overlap"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    puts "Macros: [llength $boxes] placed legally"
}
