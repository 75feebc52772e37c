# sgm_part trial global route of the placed partition with its clock tree, on a database of its own

source flow/part/settings.tcl
source flow/common/checks.tcl
source flow/common/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set started [clock milliseconds]

# Route
# The adjustment holds back the share of each layer that the kit's own flow leaves to the
# detailed router. The route is kept even with overflow, since the overflow is what we measure.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $::env(ROUTE_ADJUSTMENT)
tee -variable route_log {
    global_route -allow_congestion -verbose \
        -congestion_report_file $reports/8_route_trial.overflow.rpt
}
tee -variable length_log { report_wire_length -summary -global_route }
set route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Overflow by layer, from the router's final table
set overflow {}
set in_table 0
foreach line [split $route_log \n] {
    if {[string match "*Final congestion report*" $line]} {
        set in_table 1
    } elseif {$in_table && [regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage max_h max_v total]} {
        lappend overflow [list $layer $resource $demand $usage $max_h $max_v $total]
        if {$layer eq "Total"} break
    }
}
if {![llength $overflow] || [lindex $overflow end 0] ne "Total"} {
    error "Route trial: no congestion table in the router's output"
}
if {![regexp {Total wirelength:\s*([0-9.]+)} $route_log -> wire_length]} {
    error "Route trial: no total wire length in the router's output"
}

# Regions of the floorplan
# Each macro's pin edge is the side nearest the middle of its signal pins. A strip of 4 um
# outside that edge is its pin edge region, and the gap between two columns of row-buffer
# macros is a channel.
proc box_um {box} {
    global dbu
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set edge_depth 4.0
set macros  {}
set regions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set sum_x [expr {$sum_x + ($px0 + $px1) / 2}]
        incr pins
    }
    set west [expr {$sum_x / $pins < ($x0 + $x1) / 2}]
    set name [string map {\\ ""} [$inst getName]]
    lappend macros [list $name $x0 $y0 $x1 $y1 $west]
    if {$west} {
        lappend regions [list "pin edge of $name (west)" [expr {$x0 - $edge_depth}] $y0 $x0 $y1]
    } else {
        lappend regions [list "pin edge of $name (east)" $x1 $y0 [expr {$x1 + $edge_depth}] $y1]
    }
}

set columns {}
foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {[string match u_row_buffer* $name]} {
        dict lappend columns $x0 $macro
    }
}
set column_keys [lsort -real [dict keys $columns]]
for {set index 1} {$index < [llength $column_keys]} {incr index} {
    set west_column [dict get $columns [lindex $column_keys [expr {$index - 1}]]]
    set east_column [dict get $columns [lindex $column_keys $index]]
    set x0 [tcl::mathfunc::max {*}[lmap macro $west_column { lindex $macro 3 }]]
    set x1 [tcl::mathfunc::min {*}[lmap macro $east_column { lindex $macro 1 }]]
    set y0 [tcl::mathfunc::max [tcl::mathfunc::min {*}[lmap macro $west_column { lindex $macro 2 }]] \
                               [tcl::mathfunc::min {*}[lmap macro $east_column { lindex $macro 2 }]]]
    set y1 [tcl::mathfunc::min [tcl::mathfunc::max {*}[lmap macro $west_column { lindex $macro 4 }]] \
                               [tcl::mathfunc::max {*}[lmap macro $east_column { lindex $macro 4 }]]]
    lappend regions [list [format "channel between row-buffer columns %d and %d (%.1f um)" \
        $index [expr {$index + 1}] [expr {$x1 - $x0}]] $x0 $y0 $x1 $y1]
}

set pin_y {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        lassign [box_um [$pin getBBox]] px0 py0 px1 py1
        lappend pin_y [expr {($py0 + $py1) / 2}]
    }
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lappend regions [list "port pin band" [expr {$die_x1 - $edge_depth}] [tcl::mathfunc::min {*}$pin_y] \
    $die_x1 [tcl::mathfunc::max {*}$pin_y]]

# Congestion by gcell
# The gcell grid holds each layer's tracks and their use, blockages included. A gcell's
# horizontal and vertical figures are its use over its tracks on the layers of that direction,
# as in the router's heat map. Gcells that touch a macro, which blocks M1 to M4, or lie outside
# the core are left out, since their blockages alone fill a direction.
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
set lowest  [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
for {set level $lowest} {$level <= $highest} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}
foreach layer $layers {
    set name [$layer getName]
    set layer_tracks($name) 0.0
    set layer_used($name)   0.0
    set layer_full($name)   0
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}
proc off_routing_area {x0 y0 x1 y1} {
    global macros core
    foreach macro $macros {
        lassign $macro name mx0 my0 mx1 my1
        if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
            return 1
        }
    }
    lassign $core cx0 cy0 cx1 cy1
    expr {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1}
}
set core [box_um [$block getCoreArea]]

set gcells {}
set count_x [llength $grid_x]
set count_y [llength $grid_y]
for {set i 0} {$i < $count_x} {incr i} {
    set x0 [expr {[lindex $grid_x $i] / double($dbu)}]
    set x1 [expr {$i + 1 < $count_x ? [lindex $grid_x [expr {$i + 1}]] / double($dbu) : $die_x1}]
    for {set j 0} {$j < $count_y} {incr j} {
        set y0 [expr {[lindex $grid_y $j] / double($dbu)}]
        set y1 [expr {$j + 1 < $count_y ? [lindex $grid_y [expr {$j + 1}]] / double($dbu) : $die_y1}]
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {[off_routing_area $x0 $y0 $x1 $y1]} continue
        array set tracks {HORIZONTAL 0.0 VERTICAL 0.0}
        array set used   {HORIZONTAL 0.0 VERTICAL 0.0}
        foreach layer $layers {
            set name      [$layer getName]
            set direction [$layer getDirection]
            set capacity  [$grid getCapacity $layer $i $j]
            set usage     [$grid getUsage $layer $i $j]
            set tracks($direction) [expr {$tracks($direction) + $capacity}]
            set used($direction)   [expr {$used($direction) + $usage}]
            set layer_tracks($name) [expr {$layer_tracks($name) + $capacity}]
            set layer_used($name)   [expr {$layer_used($name) + $usage}]
            if {$capacity > 0 && $usage >= $capacity} {
                incr layer_full($name)
            }
        }
        set cell_sums($i,$j) [list $tracks(HORIZONTAL) $used(HORIZONTAL) $tracks(VERTICAL) $used(VERTICAL)]
        set ratios [lmap direction {HORIZONTAL VERTICAL} {
            expr {$tracks($direction) > 0 ? 100.0 * $used($direction) / $tracks($direction) : 0.0}
        }]
        lappend gcells [list [tcl::mathfunc::max {*}$ratios] {*}$ratios $x $y $x0 $y0 $x1 $y1]
    }
}
set gcells [lsort -real -decreasing -index 0 $gcells]

# Tiles of 4 x 4 gcells, so that a lone gcell filled by a strap's blockage does not hide a
# crowded area
set tile 4
set tiles {}
for {set i 0} {$i + $tile <= $count_x} {incr i $tile} {
    for {set j 0} {$j + $tile <= $count_y} {incr j $tile} {
        set sums {0.0 0.0 0.0 0.0}
        set complete 1
        for {set di 0} {$di < $tile && $complete} {incr di} {
            for {set dj 0} {$dj < $tile} {incr dj} {
                set key [expr {$i + $di}],[expr {$j + $dj}]
                if {![info exists cell_sums($key)]} {
                    set complete 0
                    break
                }
                set sums [lmap total $sums value $cell_sums($key) { expr {$total + $value} }]
            }
        }
        if {!$complete} continue
        lassign $sums tracks_h used_h tracks_v used_v
        set horizontal [expr {$tracks_h > 0 ? 100.0 * $used_h / $tracks_h : 0.0}]
        set vertical   [expr {$tracks_v > 0 ? 100.0 * $used_v / $tracks_v : 0.0}]
        set x0 [expr {[lindex $grid_x $i] / double($dbu)}]
        set y0 [expr {[lindex $grid_y $j] / double($dbu)}]
        set x1 [expr {$i + $tile < $count_x ? [lindex $grid_x [expr {$i + $tile}]] / double($dbu) : $die_x1}]
        set y1 [expr {$j + $tile < $count_y ? [lindex $grid_y [expr {$j + $tile}]] / double($dbu) : $die_y1}]
        lappend tiles [list [expr {max($horizontal, $vertical)}] $horizontal $vertical \
            [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
    }
}
set tiles [lsort -real -decreasing -index 0 $tiles]

# Report
set report [open $reports/8_route_trial.congestion.rpt w]
puts $report "Trial global route of $::env(DESIGN) from [file tail $::env(IN_DB)]"
puts $report "Signal layers $min_routing_layer to $max_routing_layer, adjustment $::env(ROUTE_ADJUSTMENT) on each,\
    route [format %.1f $route_seconds] s"
puts $report ""
puts $report "Overflow by layer (router's resources after the adjustment)"
puts $report [format "%-6s %10s %10s %8s %8s %8s %9s" layer resource demand usage max_h max_v overflow]
foreach row $overflow {
    lassign $row layer resource demand usage max_h max_v total
    puts $report [format "%-6s %10d %10d %7.2f%% %8d %8d %9d" $layer $resource $demand $usage $max_h $max_v $total]
}
puts $report ""
puts $report [format "Wire length %.0f um in total" $wire_length]
puts $report [string trimright $length_log]
puts $report ""

puts $report "Tracks in use by layer, over the core gcells clear of the macros (blockages count as use)"
puts $report [format "%-6s %10s %10s %8s %12s" layer tracks used usage "full gcells"]
foreach layer $layers {
    set name [$layer getName]
    puts $report [format "%-6s %10.0f %10.0f %7.1f%% %12d" $name $layer_tracks($name) $layer_used($name) \
        [expr {$layer_tracks($name) > 0 ? 100.0 * $layer_used($name) / $layer_tracks($name) : 0}] $layer_full($name)]
}
puts $report ""

puts $report "Regions (gcell use in percent of tracks, horizontal and vertical layers)"
puts $report [format "%-72s %6s %6s %6s %6s %6s %6s" region mean_h mean_v peak_h peak_v >=90% >=100%]
foreach region [concat $regions [list [list "placement area" $die_x0 $die_y0 $die_x1 $die_y1]]] {
    set name [lindex $region 0]
    set members [lmap gcell $gcells { expr {[inside {*}[lrange $gcell 3 4] [lrange $region 1 4]] ? $gcell : [continue]} }]
    if {![llength $members]} continue
    set horizontal [lmap gcell $members { lindex $gcell 1 }]
    set vertical   [lmap gcell $members { lindex $gcell 2 }]
    set worst      [lmap gcell $members { lindex $gcell 0 }]
    puts $report [format "%-72s %6.1f %6.1f %6.1f %6.1f %6d %6d" $name \
        [expr {[tcl::mathop::+ {*}$horizontal] / [llength $members]}] \
        [expr {[tcl::mathop::+ {*}$vertical] / [llength $members]}] \
        [tcl::mathfunc::max {*}$horizontal] [tcl::mathfunc::max {*}$vertical] \
        [llength [lmap value $worst { expr {$value >= 90 ? 1 : [continue]} }]] \
        [llength [lmap value $worst { expr {$value >= 100 ? 1 : [continue]} }]]]
}
puts $report ""

proc region_name {x y} {
    global regions
    foreach region $regions {
        if {[inside $x $y [lrange $region 1 4]]} {
            return [lindex $region 0]
        }
    }
    return "placement area"
}
foreach {title list count} [list "Worst core gcells clear of the macros" $gcells 10 \
        "Worst tiles of $tile x $tile gcells" $tiles 15] {
    puts $report $title
    puts $report [format "%-34s %6s %6s  %s" "box (um)" h v region]
    foreach entry [lrange $list 0 [expr {$count - 1}]] {
        lassign $entry worst horizontal vertical x y x0 y0 x1 y1
        puts $report [format "%-34s %5.1f%% %5.1f%%  %s" \
            [format "(%.2f %.2f) (%.2f %.2f)" $x0 $y0 $x1 $y1] $horizontal $vertical [region_name $x $y]]
    }
    puts $report ""
}
close $report

puts [format "Route trial: overflow %d, wire length %.0f um, route %.1f s" \
    [lindex $overflow end 6] $wire_length $route_seconds]

write_db $::env(OUT_DB)
