# sgm_engine clock trees: the spine's tree and its delay line, the partitions' chains, the exported clock

source flow/top/settings.tcl
source flow/top/tree_settings.tcl
source flow/common/checks.tcl
source flow/top/libraries.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set partitions {u_part_nw u_part_sw u_part_ne u_part_se}

proc location {object} {
    global dbu
    if {[catch {$object getBBox} box]} {
        set box [[lindex [$object getBPins] 0] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc iterm_location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [location [$iterm getInst]]
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# A buffer from the net 'from' to a new net, placed at 'at'; returns the new net.
proc add_buffer {cell name from at} {
    global db block dbu
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    $inst setLocation [expr {round([lindex $at 0] * $dbu)}] [expr {round([lindex $at 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    return $net
}

# A chain of buffers about 'step' apart along the path through 'points'; returns the net of its
# last buffer.
proc chain {from points cell step name} {
    set length 0.0
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    set count [expr {max(1, int(ceil($length / $step)))}]
    set net $from
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / $count}]
        foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
            set leg [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
            if {$along <= $leg} break
            set along [expr {$along - $leg}]
        }
        set fraction [expr {$leg > 0 ? $along / $leg : 0.0}]
        set x [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}]
        set y [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]
        set net [add_buffer $cell ${name}_$index $net [list $x $y]]
    }
    puts [format "Clock tree: chain %s of %d buffers over %.0f um" $name $count $length]
    return $net
}

# One more delay buffer right ahead of 'load' (an ITerm), beside it
proc pad {load cell name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location [iterm_location $load] -buffer_name $name -net_name ${name}_net]
    [[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A
}

# Partition latency
# The partition's view gives its pin-to-leaf delay as clock tree path arcs, as a table in the
# pin's slew. We take the mean of the early and late rise at the slew seen.
proc view_latency {lib slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {pin\("?clk"?\)\s*\{(.*?)\n    \}\n} $text -> pin]} {
        error "Clock tree: no clk pin in $lib"
    }
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string cat {timing_type : } $type {;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
        if {![regexp $pattern $pin -> template row]} {
            error "Clock tree: no $type arc in $lib"
        }
        set pattern [string cat {lu_table_template\(} $template {\) \{[^\}]*index_1\("([^"]*)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "Clock tree: no template $template in $lib"
        }
        set index [split $index ,]
        set row   [split $row ,]
        set value [lindex $row end]
        for {set point 1} {$point < [llength $index]} {incr point} {
            set left  [lindex $index [expr {$point - 1}]]
            set right [lindex $index $point]
            if {$slew <= $right} {
                set fraction [expr {max(0.0, ($slew - $left) / ($right - $left))}]
                set low [lindex $row [expr {$point - 1}]]
                set value [expr {$low + $fraction * ([lindex $row $point] - $low)}]
                break
            }
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Arrivals, late at SS, in ps
proc arrival {pin} {
    get_property $pin arrival_max_rise
}
proc spine_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock core_clk] {
        if {[get_property [get_cells -of_objects $pin] is_hierarchical] || [get_property [get_cells -of_objects $pin] ref_name] eq "sgm_part"} continue
        lappend arrivals [arrival $pin]
    }
    return $arrivals
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc leaf_mean {name} {
    set pin [get_pins $name/clk]
    set slew [get_property $pin slew_max_rise]
    expr {[arrival $pin] + [view_latency [lindex $::env(BLOCK_LIBS) 0] $slew] + $::part_leaf_offset}
}
proc export_arrival {} {
    global export_driver
    arrival [get_pins [$export_driver getName]/Y]
}
proc refresh {} {
    detailed_placement
    estimate_parasitics -placement
}

# Sinks off the root
# The partitions' clock pins and the exported clock leave the PLL's net, so that the tree builder
# sees only the spine's flops and clock gates.
set pll [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sgm_pll" ? $inst : [continue]} }] 0]
set root_pin [$pll findITerm clk_out]
set root_net [$root_pin getNet]
set export [$block findBTerm core_clk_out]
if {[$export getNet] ne $root_net} {
    error "Clock tree: core_clk_out is not on the PLL's output net"
}
$export disconnect

# The PLL's net took the port's name in synthesis. It gives the name back, so that a netlist
# written later does not join the port to the PLL's pin by name.
if {[$root_net getName] eq "core_clk_out"} {
    if {[$block findNet core_clk] ne "NULL"} {
        error "Clock tree: a net core_clk exists already"
    }
    $root_net rename core_clk
}
foreach name $partitions {
    set iterm [[$block findInst $name] findITerm clk]
    if {[$iterm getNet] ne $root_net} {
        error "Clock tree: $name/clk is not on the PLL's output net"
    }
    $iterm disconnect
    dict set partition_pins $name $iterm
}

# Spine tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers
set tree_inputs [lmap iterm [[$root_pin getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $tree_inputs] != 1} {
    error "Clock tree: the PLL drives [llength $tree_inputs] tree inputs, expected one root buffer"
}
set tree_root [lindex $tree_inputs 0]

# Corridors
# The PLL's body takes no wires and its halo no cells, so chains that pass it run down the
# corridors between its halo and the partitions, each on the side of its sink.
set pll_box [$pll getBBox]
set pll_x0 [expr {[$pll_box xMin] / double($dbu) - $pll_halo}]
set pll_x1 [expr {[$pll_box xMax] / double($dbu) + $pll_halo}]
set west_edge [expr {[[[$block findInst u_part_nw] getBBox] xMax] / double($dbu)}]
set east_edge [expr {[[[$block findInst u_part_ne] getBBox] xMin] / double($dbu)}]
set west_corridor [expr {($west_edge + $pll_x0) / 2}]
set east_corridor [expr {($east_edge + $pll_x1) / 2}]
proc corridor_path {start end} {
    global west_corridor east_corridor pll_x0 pll_x1
    set x [lindex $end 0]
    set side [expr {abs($x - $west_corridor) <= abs($x - $east_corridor) ? $west_corridor : $east_corridor}]
    list $start [list $side [lindex $start 1]] [list $side [lindex $end 1]] $end
}

# Exported clock
# Its chain starts at the PLL's pin and its last buffer stands beside the port.
lassign [iterm_location $root_pin] pll_x pll_y
set pll_start [list $pll_x [expr {$pll_y + 2.0}]]
lassign [location $export] port_x port_y
set net [chain [$root_pin getNet] [corridor_path $pll_start [list $port_x [expr {$port_y + 3.0}]]] \
    $export_buffer $export_step core_clk_out_chain]
$export connect $net
$net rename core_clk_out
set export_driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]

# Timing with the built tree
set_propagated_clock [all_clocks]
refresh
set target [expr {[export_arrival] + $bridge_delay}]
set spine [mean [spine_arrivals]]
puts [format "Clock tree: core_clk_out at %.1f ps, target %.1f ps, spine tree %.1f ps" [export_arrival] $target $spine]

# Partition chains
# Each partition pin gets a chain from the PLL's corner along the corridor of its side, which
# starts on the PLL's net and later moves to a node of the delay line.
foreach name $partitions {
    set sink [dict get $partition_pins $name]
    set net [chain [$root_pin getNet] [corridor_path $pll_start [iterm_location $sink]] $chain_buffer $chain_step clk_${name}_chain]
    $sink connect $net
}

# Delay line
# Buffers go in between the PLL and the tree's root until the spine's mean arrival reaches the
# target. The first one gives the step and the bulk follows at once. The line grows and shrinks
# at its head, by the PLL, so that a change moves the spine and every tapped partition alike.
set line {}
set line_names 0
proc lengthen_line {} {
    global line line_names delay_buffer tree_root
    set head [expr {[llength $line] ? [[lindex $line 0] findITerm A] : $tree_root}]
    set input [pad $head $delay_buffer core_clk_delay_$line_names]
    incr line_names
    set line [linsert $line 0 [$input getInst]]
}
proc shorten_line {} {
    global line
    set buffer [lindex $line 0]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    set line [lrange $line 1 end]
}
lengthen_line
refresh
set step [expr {[mean [spine_arrivals]] - $spine}]
set spine [mean [spine_arrivals]]
set bulk [expr {int(($target - $spine) / $step - 0.5)}]
for {set index 0} {$index < $bulk} {incr index} {
    lengthen_line
}

# Taps
# A partition's chain moves along the line by whole steps until its mean leaf lies within half a
# step of the spine's mean, and the line's head then brings the spine to the target. The nodes
# carry the taps' load, so the rounds repeat until nothing moves.
proc line_nodes {} {
    global root_pin line
    set nodes [list [$root_pin getNet]]
    foreach buffer $line {
        lappend nodes [[$buffer findITerm Y] getNet]
    }
    return $nodes
}
proc move_tap {name shift} {
    global block
    set head  [[$block findInst clk_${name}_chain_0] findITerm A]
    set nodes [line_nodes]
    set index [lsearch -exact $nodes [$head getNet]]
    set index [expr {min(max($index + $shift, 0), [llength $nodes] - 1)}]
    $head disconnect
    $head connect [lindex $nodes $index]
}
for {set round 0} {$round < 12} {incr round} {
    refresh
    set spine [mean [spine_arrivals]]
    set moved 0
    foreach name $partitions {
        set shift [expr {round(([leaf_mean $name] - $spine) / $step)}]
        if {$shift != 0} {
            move_tap $name [expr {-$shift}]
            set moved 1
        }
    }
    if {$spine > $target + $step / 2 && [llength $line] > 1} {
        shorten_line
        set moved 1
    } elseif {$spine + $step / 2 < $target} {
        lengthen_line
        set moved 1
    }
    if {!$moved} break
}
refresh
set nodes [line_nodes]
puts [format "Clock tree: delay line of %d buffers, %.1f ps a step, spine mean %.1f ps after %d rounds" \
    [llength $line] $step [mean [spine_arrivals]] $round]
foreach name $partitions {
    set tap [lsearch -exact $nodes [[[$block findInst clk_${name}_chain_0] findITerm A] getNet]]
    puts [format "Clock tree: %s taps the line after %d buffers, pin at %.1f ps, leaf mean %.1f ps" \
        $name $tap [arrival [get_pins $name/clk]] [leaf_mean $name]]
}

# Legal placement
global_connect
detailed_placement
check_placement -verbose

# Report
# Arrivals late at SS, with the partitions' leaves from their views
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
refresh
set arrivals [spine_arrivals]
set spine [mean $arrivals]
set early [tcl::mathfunc::min {*}$arrivals]
set late  [tcl::mathfunc::max {*}$arrivals]
puts [format "Clock tree: spine %d flops, %.1f to %.1f ps, mean %.1f ps; target %.1f ps" \
    [llength $arrivals] $early $late $spine $target]
foreach name $partitions {
    puts [format "Clock tree: %s pin %.1f ps, leaf mean %.1f ps" $name [arrival [get_pins $name/clk]] [leaf_mean $name]]
}
puts [format "Clock tree: core_clk_out %.1f ps" [export_arrival]]
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/7_cts.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/7_cts.hold.rpt

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
