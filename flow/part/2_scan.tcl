# sgm_part scan flops: every plain flop becomes its scan twin, with SE on scan_en

source flow/common/libraries.tcl
read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# scan_en
set scan_en [$block findBTerm scan_en]
set enable [$scan_en getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $scan_en connect $enable
}

# Swap
# SDFH has the flop's CLK, D and QN pins and the same edge, so the twin takes the flop's
# name and nets, and the chains are stitched later by location.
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

# The scan_en net stays out of repair until the chains are stitched, which then give it a
# tree by place.
$enable setDoNotTouch 1

# Flops left without a twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "Scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}

dict for {name count} $swapped {
    puts "Scan: $count flops now $name"
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
