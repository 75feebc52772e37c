# ECO 2 edit on the routed top of release 1.2: a read beat whose rlast disagrees with the read
# master's own count is a read error. Only spares of the spine's groups are rewired, and no cell
# is added, removed, moved or resized.

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source flow/spares/settings.tcl
source flow/eco2/settings.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set build $::env(BUILD_DIR)

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Cells of the read master, by their RTL names
proc insts_named {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc one_inst {pattern} {
    set found [insts_named $pattern]
    if {[llength $found] != 1} {
        error "ECO 2 edit: [llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}
proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO 2 edit: [$inst getName]/$pin is on no net"
    }
    return $net
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set data_error [one_inst "u_read_master.data_error*"]
set head_beats [insts_named "u_read_master.head_beat*"]
if {[llength $head_beats] != 2} {
    error "ECO 2 edit: [llength $head_beats] head_beat registers"
}
set clock_leaf   [net_of $data_error CLK]
set data_error_n [net_of $data_error QN]

# The read error gate: the one load of data_error's output that is not a scan input
set error_pin ""
foreach iterm [$data_error_n getITerms] {
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
        if {$error_pin ne ""} {
            error "ECO 2 edit: data_error reaches more than one gate"
        }
        set error_pin $iterm
    }
}
if {$error_pin eq ""} {
    error "ECO 2 edit: data_error reaches no gate"
}
set error_gate [$error_pin getInst]
puts "ECO 2 edit: data_error is [$data_error getName] on [$clock_leaf getName], its output [$data_error_n getName]\
    reaches [$error_gate getName] ([[$error_gate getMaster] getName]) at [[$error_pin getMTerm] getName]"

# The pin
set rlast_term [$block findBTerm rd_axi_rlast]
set rlast_net  [$rlast_term getNet]
if {[llength [$rlast_net getITerms]] != 0} {
    error "ECO 2 edit: rd_axi_rlast already reaches a cell"
}
set pin_box [$rlast_term getBBox]
set pin_point [list [$pin_box xCenter] [$pin_box yCenter]]

# Groups
# A group is found by its tie cell, and a spare is used only while every input is still on it.
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g\d+)_tie$} [$inst getName] -> group]} {
        dict set groups $group [centre $inst]
    }
}
proc spare {group kind} {
    global block
    set inst [$block findInst spare_${group}_$kind]
    if {$inst eq "NULL"} {
        error "ECO 2 edit: no spare $kind in $group"
    }
    set tie [net_of [$block findInst spare_${group}_tie] L]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            error "ECO 2 edit: spare_${group}_$kind is in use"
        }
    }
    return $inst
}
proc nearest_group {point} {
    global groups
    set best ""
    dict for {group place} $groups {
        if {$best eq "" || [distance $place $point] < [distance [dict get $groups $best] $point]} {
            set best $group
        }
    }
    return $best
}

set pin_group     [nearest_group $pin_point]
set compare_group [nearest_group [centre $error_gate]]
lassign [centre [lindex $head_beats 0]] x0 y0
lassign [centre [lindex $head_beats 1]] x1 y1
set count_group   [nearest_group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
puts "ECO 2 edit: groups $pin_group by the pin, $compare_group by the error gate, $count_group by the beat count"

set port_buffer [spare $pin_group buf]
set register    [spare $pin_group sdfh]
set match_gate  [spare $compare_group xor2]
set enable_gate [spare $compare_group and2]
set count_gate  [spare $count_group nor2]
set padding {}
foreach {group kind} $eco2_padding {
    lappend padding [spare $group $kind]
}
set repeaters {}
foreach {group kind} $eco2_repeaters {
    lappend repeaters [spare $group $kind]
}

# Scan
# The new register joins a chain between two neighbouring flops on data_error's clock leaf and
# scan_en net, the pair nearest to it.
set scan_enable [net_of $data_error SE]
set chain_pair ""
foreach iterm [$clock_leaf getITerms] {
    set flop [$iterm getInst]
    if {[$flop findITerm SI] eq "NULL" || [net_of $flop SE] ne $scan_enable} {
        continue
    }
    set feed [net_of $flop SI]
    foreach driver [$feed getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set previous [$driver getInst]
        if {[$previous findITerm SI] eq "NULL" || [net_of $previous CLK] ne $clock_leaf
            || [net_of $previous SE] ne $scan_enable} {
            continue
        }
        set gap [distance [centre $flop] [centre $register]]
        if {$chain_pair eq "" || $gap < [lindex $chain_pair 2]} {
            set chain_pair [list $previous $flop $gap]
        }
    }
}
if {$chain_pair eq ""} {
    error "ECO 2 edit: no two neighbouring flops of a chain on [$clock_leaf getName] and [$scan_enable getName]"
}
lassign $chain_pair chain_from chain_to
set chain_net [net_of $chain_to SI]
puts "ECO 2 edit: chain [$chain_from getName] -> [$chain_to getName] on [$chain_net getName]"

# Rewiring
# A used spare leaves its tie net first, and its dont_touch is cleared for the edit. The finish sets
# it again on every spare, used or not.
set used [concat [list $port_buffer] $padding [list $register $count_gate] $repeaters [list $match_gate $enable_gate]]
set changed {}
foreach inst $used {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set tie [$iterm getNet]
            if {[lsearch -exact $changed [$tie getName]] < 0} {
                lappend changed [$tie getName]
            }
            $iterm disconnect
        }
    }
}

proc new_net {name} {
    global block changed
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend changed $name
    return $net
}
proc join_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# Pin, port buffer, padding and pin register
lappend changed [$rlast_net getName]
join_pin $port_buffer A $rlast_net
set net [new_net eco2_rlast_port]
join_pin $port_buffer Y $net
set stage 0
foreach inst $padding {
    join_pin $inst A $net
    set net [new_net eco2_rlast_pad$stage]
    join_pin $inst Y $net
    incr stage
}
join_pin $register D $net

# Clock, scan enable and chain
join_pin $register CLK $clock_leaf
join_pin $register SE $scan_enable
[$chain_to findITerm SI] disconnect
join_pin $register SI $chain_net
lappend changed [$chain_net getName]
set last_n [new_net eco2_rlast_n]
join_pin $register QN $last_n
join_pin $chain_to SI $last_n

# Compare: read_error = data_beat & (data_error | (data_last != (head_beat == 3))). The gate keeps
# data_beat and takes ~data_error & (~data_last ^ (head_beat == 3)) where it took ~data_error.
set last_beat [new_net eco2_last_beat]
join_pin $count_gate A [net_of [lindex $head_beats 0] QN]
join_pin $count_gate B [net_of [lindex $head_beats 1] QN]
join_pin $count_gate Y $last_beat
set stage 0
foreach inst $repeaters {
    join_pin $inst A $last_beat
    set last_beat [new_net eco2_last_beat_rep$stage]
    join_pin $inst Y $last_beat
    incr stage
}
set match [new_net eco2_rlast_match]
join_pin $match_gate A $last_n
join_pin $match_gate B $last_beat
join_pin $match_gate Y $match
set error_pin_name [[$error_pin getMTerm] getName]
$error_pin disconnect
lappend changed [$data_error_n getName]
join_pin $enable_gate A $data_error_n
join_pin $enable_gate B $match
set enable [new_net eco2_read_ok]
join_pin $enable_gate Y $enable
join_pin $error_gate $error_pin_name $enable

# Stubs
# Nets that only gain a pin keep their wiring, and a stub from the nearest of their own pins to
# each new pin is routed and spliced in: the clock leaf, scan_en and the beat count's outputs.
proc anchor_of {net new_iterm} {
    set point [centre [$new_iterm getInst]]
    set best ""
    foreach iterm [$net getITerms] {
        if {$iterm eq $new_iterm || ![$iterm isInputSignal]} {
            continue
        }
        set gap [distance [centre [$iterm getInst]] $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $iterm $gap]
        }
    }
    if {$best eq ""} {
        error "ECO 2 edit: [$net getName] has no pin to start a stub from"
    }
    return [lindex $best 0]
}
set stubs {}
foreach {inst pin} [list $register CLK $register SE $count_gate A $count_gate B] {
    set iterm  [$inst findITerm $pin]
    set net    [$iterm getNet]
    set anchor [anchor_of $net $iterm]
    lappend stubs [list [$net getName] [[$anchor getInst] getName] [[$anchor getMTerm] getName] [$inst getName] $pin]
    puts "ECO 2 edit: stub on [$net getName] from [[$anchor getInst] getName]/[[$anchor getMTerm] getName] to [$inst getName]/$pin"
}

# The rerouted nets lose their wiring, the stubbed ones keep it.
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set file [open $build/changed_nets.txt w]
puts $file [join $changed \n]
close $file
set file [open $build/stubs.txt w]
foreach stub $stubs {
    puts $file [join $stub " "]
}
close $file
puts "ECO 2 edit: [llength $changed] nets to route, [llength $stubs] stubs"

# Used spares, with every signal pin's net, as the check of spares reads them
set roles [list $port_buffer rlast_port_buffer $register rlast_pin_register $count_gate last_beat_gate \
    $match_gate rlast_match_gate $enable_gate read_error_enable]
set stage 0
foreach inst $padding {
    lappend roles $inst rlast_hold_pad$stage
    incr stage
}
set stage 0
foreach inst $repeaters {
    lappend roles $inst last_beat_repeater$stage
    incr stage
}
set file [open $build/used_spares.txt w]
puts $file "# Spares used by ECO 2, written by flow/eco2/1_edit.tcl from the edited database"
puts $file "# instance master role pin=net ..."
foreach {inst role} $roles {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
    puts $file "[$inst getName] [[$inst getMaster] getName] $role [join [lsort $pins] { }]"
    lassign [centre $inst] x y
    puts "ECO 2 edit: [$inst getName] as $role at ([um $x], [um $y])"
}
close $file

set final [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $final.def
