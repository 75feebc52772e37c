# sgm_engine static drop estimate on the placed top, from the assumed bump map

source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/libraries.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC_FILE)
source flow/common/parasitics.tcl

# The kit gives M8 and M9 no resistance, so they take sign-off's 0.4 ohm a square.
set_layer_rc -layer M8 -resistance 0.01003
set_layer_rc -layer M9 -resistance 0.01003

# The spine's cells draw what their Liberty gives at the default activity, the PLL its 3 mW, and
# each partition the plan's estimate.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sgm_part"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $part_power_w
    }
}

# Bumps
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]
foreach {net volts offset} {VDD 0.7 0.5 VSS 0.0 1.0} {
    set file $reports/ir_bumps_$net.txt
    set out [open $file w]
    for {set x [expr {$offset * $bump_pitch}]} {$x < $die_w} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$offset * $bump_pitch}]} {$y < $die_h} {set y [expr {$y + $bump_pitch}]} {
            puts $out "$x, $y, $bump_size, $volts"
        }
    }
    close $out
    analyze_power_grid -net $net -vsrc $file -voltage_file $reports/ir_$net.csv
}

# The PLL rail's two bumps sit on its pins, north of the PLL.
set file $reports/ir_bumps_VDDPLL.txt
set out [open $file w]
foreach pin [[$block findBTerm VDDPLL] getBPins] {
    foreach box [$pin getBoxes] {
        puts $out "[expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}], [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}], $bump_size, 0.7"
    }
}
close $out
analyze_power_grid -net VDDPLL -vsrc $file -voltage_file $reports/ir_VDDPLL.csv
