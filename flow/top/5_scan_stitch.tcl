# sgm_engine scan chains, stitched by location after the first global placement, and the scan_en tree

source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/libraries.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "Scan: port $name is missing or unconnected"
    }
    $bterm getNet
}

# Removes the buffers that repair put between the net 'from' and the port net 'net', and returns
# the net that the first of them took, which is 'from' where the chain of buffers is whole.
proc cut_buffers {net from} {
    global block
    while {$net ne $from && $net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$net getITermCount] != 1} {
            return $net
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {[llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        } else {
            foreach bterm [$net getBTerms] {
                $bterm disconnect
                $bterm connect $input
            }
            odb::dbNet_destroy $net
        }
        set net $input
    }
    return $net
}

# Flops in snake order: strips of 10 um from north to south, west to east and back
proc snake {flops} {
    set flops  [lsort -real -decreasing -index 1 $flops]
    set top    [lindex $flops 0 1]
    set bottom [lindex $flops end 1]
    set strips [expr {max(1, round(($top - $bottom) / 10.0))}]
    set height [expr {max(($top - $bottom) / $strips, 1e-3)}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach flop $flops {
            if {min(int(($top - [lindex $flop 1]) / $height), $strips - 1) == $strip} {
                lappend members $flop
            }
        }
        lappend order {*}[lsort -real [expr {$strip % 2 ? "-decreasing" : "-increasing"}] -index 0 $members]
    }
    return $order
}

# A chain must not end on a synchronizer's first stage, since that stage would then drive a port.
proc move_synchronizer_off_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *_sync.stage1* [[lindex $order $index 2] getName]]} break
    }
    if {$index < 0} {
        error "Scan: a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
    }
    return $order
}

# Chains the flops from the net 'previous' and returns the net of the last flop's output.
proc stitch {previous order} {
    global block
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$inst getName]_scan]
        }
        set previous [$output getNet]
    }
    return $previous
}

# Scan flops by clock
# Chains 0 to 7 take the spine's core_clk flops and chain 8 its hclk flops. Every scan flop must
# be on one of the two, so a flop on another clock stops the stage.
set clock_of {}
foreach clock {core_clk hclk} {
    foreach cell [all_registers -cells -clock $clock] {
        dict lappend clock_of [string map {\\ {}} [get_full_name $cell]] $clock
    }
}
set core_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set clocks [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : {}}]
    set in_core [expr {"core_clk" in $clocks}]
    set in_hclk [expr {"hclk" in $clocks}]
    if {$in_core == $in_hclk} {
        error "Scan: flop $name is on [expr {$in_core ? "both clocks" : "neither clock"}]"
    }
    lappend [expr {$in_core ? "core_flops" : "hclk_flops"}] [list {*}[centre $inst] $inst]
}
puts "Scan: [llength $core_flops] core_clk flops, [llength $hclk_flops] hclk flops"

# Chains 0 to 7
# The core flops are cut into eight bands from north to south. The four north bands go to the
# chains of the north partitions and the four south bands to the south ones. Each chain runs from
# its port through its two partition chains, whose order the RTL sets, and then through its band
# to its scan_out port, so the partitions' scan inputs keep the drivers that the RTL gives them.
# No chain changes clock, so none needs a lock-up latch.
set partitions {u_part_nw u_part_sw u_part_ne u_part_se}
set north_chains {0 1 4 5}
set south_chains {2 3 6 7}
set core_flops [lsort -real -decreasing -index 1 $core_flops]
set total [llength $core_flops]
foreach chain [concat $north_chains $south_chains] band {0 1 2 3 4 5 6 7} {
    set members [lrange $core_flops [expr {$band * $total / 8}] [expr {($band + 1) * $total / 8 - 1}]]
    set partition [$block findInst [lindex $partitions [expr {$chain / 2}]]]
    set exit [$partition findITerm "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tail [cut_buffers [$scan_out getNet] [$exit getNet]]
    if {$tail ne [$exit getNet]} {
        error "Scan: [$partition getName] does not reach scan_out\[$chain\]"
    }
    $scan_out disconnect
    set order [move_synchronizer_off_end [snake $members]]
    $scan_out connect [stitch $tail $order]
    puts "Scan: chain $chain has [llength $order] spine flops behind [$partition getName]"
}

# Chain 8
# The RTL ties scan_out[8] low; the tie goes once the port takes the chain's last flop.
set order [move_synchronizer_off_end [snake $hclk_flops]]
set last [stitch [port_net scan_in\[8\]] $order]
set scan_out [$block findBTerm scan_out\[8\]]
set tied [$scan_out getNet]
$scan_out disconnect
if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [$tied getITermCount] == 1} {
            odb::dbInst_destroy [$iterm getInst]
            odb::dbNet_destroy $tied
            break
        }
    }
}
$scan_out connect $last
puts "Scan: chain 8 has [llength $order] hclk flops"

# scan_en tree
# Every SE pin of the spine hangs on the scan_en port since the swap. We split the loads by place:
# leaf buffers over 8 um squares, trunk buffers over 40 um squares, and one root buffer. The
# partitions' scan_en pins stay on the port's net, for repair to buffer.
proc buffer_by_place {pins size cell name} {
    set bins {}
    foreach pin $pins {
        lassign [centre [$pin getInst]] x y
        dict lappend bins [list [expr {int($x / $size)}] [expr {int($y / $size)}]] $pin
    }
    set inputs {}
    set count 0
    dict for {bin members} $bins {
        set x 0.0
        set y 0.0
        foreach pin $members {
            lassign [centre [$pin getInst]] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set loads [lmap pin $members { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] \
            -buffer_name ${name}_$count -net_name ${name}_$count]
        lappend inputs [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
        incr count
    }
    puts "Scan: $count $cell buffers for scan_en"
    return $inputs
}
set enable [[$block findBTerm scan_en] getNet]
$enable setDoNotTouch 0
set leaves [lmap iterm [$enable getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SE" && ![[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
}]
set trunks [buffer_by_place $leaves 8.0 BUFx4_ASAP7_75t_R scan_en_leaf]
set roots [buffer_by_place $trunks 40.0 BUFx8_ASAP7_75t_R scan_en_trunk]
buffer_by_place $roots 1e6 BUFx12_ASAP7_75t_R scan_en_root

# Placement with the chains and the tree
global_connect
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
