# Scan swap: every plain flop becomes its scan twin, with SE on scan_en
#
# SDFH has the flop's CLK, D and QN pins and the same edge, so the twin takes the flop's name
# and nets, and the chains are stitched later by location. Masters that match a pattern of
# keep stay as they are and out of the chains; any other flop without a twin stops the stage.

proc swap_scan_flops {block keep} {
    set db [ord::get_db]

    set port [$block findBTerm scan_en]
    set enable [$port getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block scan_en]
        $port connect $enable
    }

    set swapped {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "Scan: no scan twin for [$master getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable
        dict incr swapped [$twin getName]
    }

    # scan_en stays out of repair until the chains are stitched and give it a tree by place
    $enable setDoNotTouch 1

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[string match SDFH* $name] || [string match ICG* $name]} continue
        set kept 0
        foreach pattern $keep {
            if {[string match $pattern $name]} {
                set kept 1
            }
        }
        if {$kept} {
            puts "Scan: [$inst getName] ($name) stays out of the chains"
            continue
        }
        error "Scan: [$inst getName] ($name) has no scan twin"
    }

    dict for {name count} $swapped {
        puts "Scan: $count flops now $name"
    }
}
