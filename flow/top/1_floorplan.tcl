# sgm_engine floorplan: die from the partition's size, partitions and PLL placed by query, keep-outs, taps, ports

source flow/top/settings.tcl
source flow/common/checks.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
source flow/top/libraries.tcl
read_verilog $::env(IN_DB)
link_design $::env(DESIGN)
read_constraints $::env(SDC_FILE)
source flow/common/parasitics.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
proc dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# Blocks by master
set parts {}
set plls  {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getName] {
        sgm_part { dict set parts [$inst getName] $inst }
        sgm_pll  { lappend plls $inst }
        default  { set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
    }
}
if {[dict size $parts] != 4 || [llength $plls] != 1} {
    error "Floorplan: expected four sgm_part and one sgm_pll, found [dict size $parts] and [llength $plls]"
}
set pll [lindex $plls 0]
set part_master [$db findMaster sgm_part]
set pll_master  [$db findMaster sgm_pll]
set part_w [um [$part_master getWidth]]
set part_h [um [$part_master getHeight]]
set pll_w  [um [$pll_master getWidth]]
set pll_h  [um [$pll_master getHeight]]
set row_height [um [[[$db findMaster TAPCELL_ASAP7_75t_R] getSite] getHeight]]
set m5_pitch   [um [[[$db getTech] findLayer M5] getPitch]]
set m4_pitch   [um [[[$db getTech] findLayer M4] getPitch]]

# Die
# The spine is the PLL keep-out and a stream corridor on each side. The interface strip below the
# PLL is sized for the spine's cells.
set spine_w [expr {$pll_w + 2 * $pll_halo + 2 * $corridor_width}]
set die_w   [expr {2 * $die_margin + 2 * $part_w + $spine_w}]
set die_h   [expr {2 * $die_margin + 2 * $part_h + $channel_height}]
set strip_h [expr {max($strip_min_height, $cell_area / ($spine_w * $strip_density))}]

# Rows fill the die but for two rows at the south and north edges, where the rails would get no
# vias to the straps. The margins beside the partitions lose their rows to the taps' halo.
set edge_rows [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] \
    -core_area [list 0 $edge_rows $die_w [expr {$die_h - $edge_rows}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, spine %.3f um, strip %.1f um for %.0f um2 of cells" \
    $die_w $die_h $part_w $part_h $spine_w $strip_h $cell_area]

set spine_x0 [expr {$die_margin + $part_w}]
set spine_x1 [expr {$spine_x0 + $spine_w}]
# The partitions' pins lie on their own M4 tracks, so each partition's origin stands on a whole
# number of M4 pitches, or the router finds no access to half of them. The north row goes down to
# the pitch below, which keeps the channel under its limit.
set north_y  [expr {floor(($die_margin + $part_h + $channel_height) / $m4_pitch) * $m4_pitch}]

# PLL
# Centred in the spine on the interface strip, with its origin on the M5 track pitch so that its
# north pins land on tracks
set pll_x  [snap [expr {($spine_x0 + $spine_x1 - $pll_w) / 2}] $m5_pitch]
set pll_y  [snap [expr {$die_margin + $strip_h + $pll_halo}] $m5_pitch]
set pll_x1 [expr {$pll_x + $pll_w}]
set pll_y1 [expr {$pll_y + $pll_h}]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
puts [format "Floorplan: [$pll getName] at %.3f %.3f" $pll_x $pll_y]

# PLL keep-out
# Its halo takes no cells and its body no wires on any layer. The rows are cut around the halo
# while the PLL is the only macro placed.
odb::dbBlockage_create $block [dbu [expr {$pll_x - $pll_halo}]] [dbu [expr {$pll_y - $pll_halo}]] \
    [dbu [expr {$pll_x1 + $pll_halo}]] [dbu [expr {$pll_y1 + $pll_halo}]]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M\d$} [$layer getName]]} {
        odb::dbObstruction_create $block $layer [dbu $pll_x] [dbu $pll_y] [dbu $pll_x1] [dbu $pll_y1]
    }
}
cut_rows -halo_width_x $pll_halo -halo_width_y $pll_halo

# Partitions
# The west pair stands in R0 and the east pair mirrored, so that every pin band faces the spine.
dict for {name inst} $parts {
    if {![regexp {_(n|s)(e|w)$} $name -> row column]} {
        error "Floorplan: partition $name is not named for its corner"
    }
    set x [expr {$column eq "w" ? $die_margin : $spine_x1}]
    set y [expr {$row eq "s" ? $die_margin : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$column eq "w" ? "R0" : "MY"}] -exact
}
foreach inst [concat [dict values $parts] $pll] {
    $inst setPlacementStatus FIRM
}

# Taps
# Half the channel above and below each partition loses its rows, so the channels between the
# north and south partitions carry only the grid.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $part_halo -halo_width_y [expr {$channel_height / 2}]

# Ports
# Every port is on the spine's south edge, grouped by interface from west to east, the clocks beside
# the PLL's column. Neighbours alternate between M3, M5 and M7.
set groups {
    read   {^rd_axi_}
    clock  {^(ref_clk|core_clk_out|rst_n|bridge_rst_n)$}
    write  {^wr_axi_}
    fabric {^(ahb_|irq$|hclk$|hresetn$)}
    test   {^(scan_|test_mode$)}
}
set pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set found 0
    foreach {group pattern} $groups {
        if {[regexp $pattern $name]} {
            dict lappend pins $group $name
            set found 1
            break
        }
    }
    if {!$found} {
        error "Floorplan: port $name belongs to no pin group"
    }
}
set count [llength [concat {*}[dict values $pins]]]
set span  [expr {$spine_w - 2 * $pin_end_margin - ([dict size $pins] - 1) * $pin_group_gap}]
set step  [expr {$span / ($count - [dict size $pins])}]
set x     [expr {$spine_x0 + $pin_end_margin}]
set index 0
foreach {group pattern} $groups {
    foreach name [lsort -dictionary [dict get $pins $group]] {
        place_pin -pin_name $name -layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]] \
            -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $step}]
        incr index
    }
    set x [expr {$x + $pin_group_gap - $step}]
}
puts [format "Floorplan: %d ports %.3f um apart, %.3f um on each layer" $count $step [expr {$step * [llength $pin_layers]}]]

check_macros

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
