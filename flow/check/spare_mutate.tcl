# A copy of a spare database with one fault, for the spare check to be seen failing

read_db $::env(IN_DB)
set block [ord::get_db_block]
set group $::env(SPARE_GROUP)

set members {}
foreach inst [$block getInsts] {
    if {[regexp "^spare_g0*${group}_\[a-z0-9\]+\$" [$inst getName]]} {
        lappend members $inst
    }
}
if {![llength $members]} {
    puts "spare_mutate: no spare group $group in $::env(IN_DB)"
    exit 1
}
set tie_net [$block findNet [regsub {_[a-z0-9]+$} [[lindex $members 0] getName] _low]]

proc member {kind} {
    foreach inst $::members {
        if {[string match *_$kind [$inst getName]]} {
            return $inst
        }
    }
    puts "spare_mutate: group $::group has no $kind"
    exit 1
}

# The tool refuses to rewire or delete a dont_touch cell, so the flag is cleared first.
switch $::env(MUTATION) {
    output {
        set inst [member inv1]
        $inst setDoNotTouch 0
        [$inst getFirstOutput] connect [odb::dbNet_create $block spare_mutant_output]
        $inst setDoNotTouch 1
    }
    remove_group {
        foreach inst $members {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        if {$tie_net ne "NULL"} {
            $tie_net setDoNotTouch 0
            odb::dbNet_destroy $tie_net
        }
    }
    dont_touch {
        [member nand2] setDoNotTouch 0
    }
    default {
        puts "spare_mutate: unknown mutation $::env(MUTATION)"
        exit 1
    }
}

write_db $::env(OUT_DB)
puts "spare_mutate: $::env(MUTATION) on group $group, written to $::env(OUT_DB)"
