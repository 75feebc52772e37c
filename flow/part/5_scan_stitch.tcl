# sgm_part scan chains, stitched by location after the first global placement, and the scan_en tree

source flow/part/settings.tcl
source flow/common/checks.tcl
source flow/common/libraries.tcl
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
    if {$bterm eq "NULL"} {
        error "Scan: the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set flops [lsort -real -decreasing -index 1 $flops]
set total [llength $flops]
puts "Scan: $total flops in $scan_chains chains"

# Chains
# Chain k takes the k-th quarter of the flops from the top, in strips that snake west and
# back east, so that every chain starts and ends near the pin band on the east edge.
set strip_height 10.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set band  [lrange $flops $first $last]
    set top    [lindex $band 0 1]
    set bottom [lindex $band end 1]
    set strips [expr {2 * max(1, round(($top - $bottom) / $strip_height / 2))}]
    set height [expr {max(($top - $bottom) / $strips, 1e-3)}]

    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach flop $band {
            set index [expr {min(int(($top - [lindex $flop 1]) / $height), $strips - 1)}]
            if {$index == $strip} {
                lappend members $flop
            }
        }
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -real $direction -index 0 $members]
    }

    set previous [port_net scan_in\[$chain\]]
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$inst getName]_scan]
        }
        set previous [$output getNet]
    }

    # The RTL ties scan_out low; the tie goes once the port takes the chain's last flop.
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied getBTerms]] == 0} {
            set drivers [lmap iterm [$tied getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
            if {[$tied getITermCount] == [llength $drivers]} {
                foreach driver $drivers {
                    odb::dbInst_destroy $driver
                }
                odb::dbNet_destroy $tied
            }
        }
    }
    $scan_out connect $previous
    puts "Scan: chain $chain has [llength $order] flops in $strips strips"
}

# scan_en tree
# Every SE pin hangs on the scan_en port since the swap. We split the loads by place: leaf
# buffers over 8 um squares (about 20 pins each), trunk buffers over 40 um squares, and one
# root buffer.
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
set leaves [lmap iterm [$enable getITerms] { expr {[[$iterm getMTerm] getName] eq "SE" ? $iterm : [continue]} }]
set trunks [buffer_by_place $leaves 8.0 BUFx4_ASAP7_75t_R scan_en_leaf]
set roots [buffer_by_place $trunks 40.0 BUFx8_ASAP7_75t_R scan_en_trunk]
buffer_by_place $roots 1e6 BUFx12_ASAP7_75t_R scan_en_root

# Placement with the chains and the tree
# The placement is legalized too, so that the checks see every cell in a row, on the rails and
# clear of the keep-outs. Utilization is that of global placement, since no cell is added.
global_connect
global_placement -incremental -timing_driven -density $place_density
detailed_placement

check_placement -verbose
check_constraints
check_supplies
check_macros

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
