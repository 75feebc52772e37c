# Route of an ECO's changed nets alone, in a session of its own read from the edit's DEF
#
# The router moves neighbouring wires and clock trunks even when they are fixed, so every other
# net is made special here, its wiring copied shape by shape into special wires, which the router
# only avoids. The routed changed nets are then spliced into the edit's DEF by scripts/eco_splice.py.

source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/route_settings.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set changed_file [open $::env(BUILD_DIR)/changed_nets.txt]
set changed [split [string trim [read $changed_file]] \n]
close $changed_file
foreach name $changed {
    if {[$block findNet $name] eq "NULL"} {
        error "ECO route: no net $name"
    }
}

# Stubs
# A net that only gains pins keeps its wiring, held as any other net's. Its nearest old pin and the
# new ones move to a net of their own, so that the router links the new pins to that pin alone.
# The old wiring's via on that pin then counts as another net's, which the route's check of
# violations allows. Each line of STUB_FILE: net, the old pin's instance and pin, the new pin's
# instance and pin.
if {[info exists ::env(STUB_FILE)]} {
    set file [open $::env(STUB_FILE)]
    set lines [split [string trim [read $file]] \n]
    close $file
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != 5} {
            error "ECO route: unparsed stub line: $line"
        }
        lassign $words name anchor_name anchor_pin inst_name pin
        set net [$block findNet $name]
        set anchor [$block findInst $anchor_name]
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $anchor eq "NULL" || $inst eq "NULL"} {
            error "ECO route: stub line names what the layout lacks: $line"
        }
        set stub [$block findNet ${name}_stub]
        if {$stub eq "NULL"} {
            set stub [odb::dbNet_create $block ${name}_stub]
            $stub setSigType [$net getSigType]
            set iterm [$anchor findITerm $anchor_pin]
            $iterm disconnect
            $iterm connect $stub
            lappend changed ${name}_stub
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $net} {
            error "ECO route: $inst_name/$pin is not on $name"
        }
        $iterm disconnect
        $iterm connect $stub
    }
}

# Held nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held as special wiring, $held_shapes shapes"

# Route
# A change may keep to fewer layers than the level's.
if {[info exists ::env(ROUTE_LAYERS)]} {
    lassign $::env(ROUTE_LAYERS) min_routing_layer max_routing_layer
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -verbose
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $::env(BUILD_DIR)/reports/2_route.drc.rpt -droute_time_limit $route_time_limit -verbose 1

foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "ECO route: $name was not routed"
    }
    puts [format "ECO route: %s %.3f um" $name [expr {double([$wire getLength]) / [$block getDbUnitsPerMicron]}]]
}
write_def $::env(OUT_DEF)
