# Cells, blocks, keep-outs and spare wiring of a final database, as text for the spare checks

read_db $::env(IN_DB)
set block [ord::get_db_block]
set out [open $::env(OUT_DUMP) w]

puts $out "design [$block getName]"
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Instances
# Fill is most of either level and no check needs it, so it is left out.
set cells 0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match FILLER* $master_name]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    # The halo's margins as placed (west, south, east, north), zero where there is none
    if {[$master isBlock]} {
        set halo [$inst getTransformedHalo]
        puts $out "block $name $master_name $status [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
            [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]"
        continue
    }
    puts $out "inst $name $master_name [$master getType] $status [$inst getOrient]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst isDoNotTouch]"
    incr cells
    if {[string match spare_* $name]} {
        lappend spares $inst
    }
}

# Placement blockages
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]"
}

# Spare pins, supplies left out
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType]\
            [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
}

# Every pin and port on the spare tie nets
foreach net [$block getNets] {
    set net_name [$net getName]
    if {![string match spare_* $net_name]} {
        continue
    }
    puts $out "net $net_name [$net isDoNotTouch]"
    foreach iterm [$net getITerms] {
        puts $out "netpin $net_name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
        puts $out "netpin $net_name PIN [$bterm getName] [$bterm getIoType]"
    }
}

puts $out "end $cells"
close $out
puts "spare_dump: $cells cells, [llength $spares] named spare_*, written to $::env(OUT_DUMP)"
