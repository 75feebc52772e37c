# sgm_part floorplan: core sized from the netlist, macros and pins placed by query, taps

source flow/part/settings.tcl
source flow/common/checks.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/common/libraries.tcl
read_verilog $::env(IN_DB)
link_design $::env(DESIGN)
read_constraints $::env(SDC_FILE)
source flow/common/parasitics.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc area_um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Area at global placement
# Utilization counts cells, taps and macros over the core. The flops are still plain here,
# so we add what their scan twins will take.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set cell_area [expr {$cell_area + [area_um2 $twin] - [area_um2 $master]}]
    }
}
puts [format "Floorplan: cells %.1f um2 with scan, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]

# Macros by bank
# A bank's macros share their address or enables, so the first of these pins whose nets split
# the four 256x128 macros into two pairs tells the banks apart.
# Macros of one master in word order: the word that holds lanes 0 to 7 first, as its
# instance's index or low/high tells.
proc macros_of {master_name} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [string map {low 0 high 1} [$inst getName]] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
proc net_on {inst pin} {
    [[$inst findITerm $pin] getNet] getName
}
set row_macros    [macros_of fakeram_256x128]
set column_macros [macros_of fakeram7_256x32]
set window_macros [macros_of fakeram7_64x256]
if {[llength $row_macros] != 4 || [llength $column_macros] != 2 || [llength $window_macros] != 2} {
    error "Floorplan: expected 4 fakeram_256x128, 2 fakeram7_256x32 and 2 fakeram7_64x256 macros"
}
set bank_pin ""
foreach pin {{addr_in[0]} ce_in we_in} {
    set banks {}
    foreach inst $row_macros {
        dict lappend banks [net_on $inst $pin] $inst
    }
    if {[dict size $banks] == 2 && [lsort -unique [lmap pair [dict values $banks] { llength $pair }]] eq "2"} {
        set bank_pin $pin
        break
    }
}
if {$bank_pin eq ""} {
    error "Floorplan: no address or enable net splits the 256x128 macros into two banks"
}
set bank_a [lindex [dict values $banks] 0]
set bank_b [lindex [dict values $banks] 1]
if {[net_on [lindex $column_macros 0] $bank_pin] ne [net_on [lindex $bank_a 0] $bank_pin]} {
    set column_macros [lreverse $column_macros]
}
puts "Floorplan: banks by $bank_pin, A [lmap inst $bank_a { $inst getName }], B [lmap inst $bank_b { $inst getName }]"

# Grid for macros
# Macro origins go on the M4 track pitch, so that their pins land on tracks.
set macro_pitch_y 0.048
set macro_pitch_x $site_width
proc snap {value pitch {direction down}} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {round($steps) * $pitch}
}

# One pass of core, rows, macros and taps; returns the tap area.
proc lay_out_core {core_area} {
    global core_aspect core_margin site_width row_height macro_pitch_x macro_pitch_y
    global macro_halo_x macro_halo_y macro_stack_gap bank_a bank_b column_macros window_macros block dbu
    global core

    foreach inst [concat $bank_a $bank_b $column_macros $window_macros] {
        $inst setPlacementStatus NONE
    }
    set width  [snap [expr {sqrt($core_area / $core_aspect)}] $site_width up]
    set height [snap [expr {$width * $core_aspect}] $row_height up]
    set core [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
    lassign $core lx ly ux uy
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 [expr {$ux + $core_margin}] [expr {$uy + $core_margin}]] \
        -core_area $core
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

    # Row buffer: bank A's pair stacked at the west edge, bank B's pair one pin channel east of
    # it, and the 256x32 pair in a third column with bank A's on top. All are mirrored so that
    # their pins face east. In each column the word of lanes 0 to 7 is the north one.
    # The two macros of each pair stand apart by macro_stack_gap, because rd_out[0] of the
    # upper one lies 48 nm above its lower edge, within M4 spacing of a lower macro that abuts it.
    set master_a [[lindex $bank_a 0] getMaster]
    set column_w [expr {double([$master_a getWidth]) / $dbu}]
    set column_h [expr {double([$master_a getHeight]) / $dbu}]
    set channel  [expr {2 * $macro_halo_x}]
    set lowest   [snap [expr {$ly + $macro_halo_y}] $macro_pitch_y up]
    set stack_h  [expr {2 * $column_h + $macro_stack_gap}]
    set highest  [snap [expr {$uy - $macro_halo_y - $stack_h}] $macro_pitch_y]
    if {$lowest > $highest} {
        error "Floorplan: the core ([format %.1f [expr {$uy - $ly}]] um) is too short for the stacked row buffer"
    }
    set stack_y  [expr {min(max([snap [expr {($ly + $uy - $stack_h) / 2}] $macro_pitch_y], $lowest), $highest)}]
    set x [snap $lx $macro_pitch_x up]
    foreach bank [list $bank_a $bank_b] {
        set y [expr {$stack_y + $column_h + $macro_stack_gap}]
        foreach inst $bank {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
            set y [expr {$y - $column_h - $macro_stack_gap}]
        }
        set x [snap [expr {$x + $column_w + $channel}] $macro_pitch_x up]
    }
    set short_h [expr {double([[[lindex $column_macros 0] getMaster] getHeight]) / $dbu}]
    set y [snap [expr {($ly + $uy) / 2}] $macro_pitch_y]
    foreach inst $column_macros {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        set y [expr {$y - $short_h - $macro_stack_gap}]
    }

    # Vector store: the NE and SE corners, pins facing the lanes to the west
    set master_w [[lindex $window_macros 0] getMaster]
    set window_w [expr {double([$master_w getWidth]) / $dbu}]
    set window_h [expr {double([$master_w getHeight]) / $dbu}]
    set x [snap [expr {$ux - $window_w}] $macro_pitch_x]
    place_macro -macro_name [[lindex $window_macros 0] getName] \
        -location [list $x [snap [expr {$uy - $window_h}] $macro_pitch_y]] -orientation R0 -exact
    place_macro -macro_name [[lindex $window_macros 1] getName] \
        -location [list $x [snap $ly $macro_pitch_y up]] -orientation R0 -exact

    # Keep-outs and taps
    # The halo closes the pin channels to cells, so no row piece there is too short for a tap.
    # Taps 25 um apart, staggered from row to row, keep every cell within the kit's 30 um of one.
    tapcell -distance 25 \
        -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 14

    set taps 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + [area_um2 [$inst getMaster]]}]
        }
    }
    return $taps
}

# Size the core twice: the first pass measures what the taps take.
set taps [lay_out_core [expr {($cell_area + $macro_area) / $core_utilization}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}
set taps [lay_out_core [expr {($cell_area + $macro_area + $taps) / $core_utilization}]]
lassign $core lx ly ux uy
puts [format "Floorplan: core %.2f x %.2f um, taps %.1f um2, utilization %.1f%% with scan" \
    [expr {$ux - $lx}] [expr {$uy - $ly}] $taps \
    [expr {100 * ($cell_area + $macro_area + $taps) / (($ux - $lx) * ($uy - $ly))}]]

# Macros are fixed from here on, and their keep-outs closed to cells
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
        [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
}

# Pins
# All pins are on the east edge in one band at mid-height, grouped by interface from the
# top down, with clk in the middle of the band.
set groups {
    test       {^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$}
    vector     {^vec_}
    clock      {^clk$}
    reset      {^rst_n$}
    descriptor {^cfg_}
    result     {^disp_}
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
proc by_bus_bit {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> bus_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> bus_b bit_b
    if {$bus_a ne $bus_b} { return [string compare $bus_a $bus_b] }
    expr {($bit_b eq "" ? 0 : $bit_b) - ($bit_a eq "" ? 0 : $bit_a)}
}
set count [llength [concat {*}[dict values $pins]]]
set band [expr {$count * $pin_pitch + ([dict size $pins] - 1) * $pin_group_gap}]
set die_ux [expr {$ux + $core_margin}]
set y [expr {($ly + $uy) / 2 + $band / 2}]
foreach {group pattern} $groups {
    foreach name [lsort -command by_bus_bit [dict get $pins $group]] {
        place_pin -pin_name $name -layer $pin_layer -location [list $die_ux $y] -force_to_die_boundary
        set y [expr {$y - $pin_pitch}]
    }
    set y [expr {$y - $pin_group_gap}]
}

check_macros

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
