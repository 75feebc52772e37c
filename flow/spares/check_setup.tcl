# Spare flops in the flow's check of unclocked registers and unconstrained endpoints
#
# With scan_en held at 0 as the functional constraints hold it, the check lists each spare flop's
# clock pin as unclocked, since the tie cell holds it low. Those pins, found by name and by their
# tie net, are expected there and nowhere else. A spare flop that a change uses is named in 'used':
# its clock pin is on a clock of the design, so it must not be among the unclocked pins. With
# 'strict', any finding besides the unclocked pins stops the stage; otherwise the findings go to
# the report alone.
proc check_spare_setup {report strict {used {}}} {
    set block [ord::get_db_block]
    foreach name $used {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match spare_g*_sdfh $name]} {
            error "Spare finish: $name is named as a used spare flop, but there is no such flop"
        }
    }
    set expected {}
    foreach inst [$block getInsts] {
        if {[string match spare_g*_sdfh [$inst getName]] && [$inst getName] ni $used} {
            set clock [[$inst findITerm CLK] getNet]
            if {$clock eq "NULL" || ![string match spare_g*_low [$clock getName]]} {
                error "Spare finish: [$inst getName]/CLK is not on a tie net"
            }
            lappend expected [$inst getName]/CLK
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock -verbose }
    unset_case_analysis [get_ports scan_en]
    set file [open $report w]
    puts -nonewline $file $text
    close $file

    set section ""
    set unclocked {}
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
            set section $what
            if {$strict && ![string match "unclocked register/latch pin*" $what]} {
                error "Spare finish: $line"
            }
        } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
            if {[string match "unclocked register/latch pin*" $section]} {
                lappend unclocked $pin
            } elseif {[string match spare_g* $pin]} {
                error "Spare finish: $pin is listed with the $section"
            }
        }
    }
    if {[lsort $unclocked] ne [lsort $expected]} {
        error "Spare finish: the unclocked pins are not the [llength $expected] spare flops' clock pins: [lrange [lsort $unclocked] 0 4]"
    }
    if {[llength $used]} {
        puts "Spare finish: [llength $unclocked] unclocked pins, all unused spare flops' clock pins on their tie nets;\
            used spare flops clocked: [llength $used]"
    } else {
        puts "Spare finish: [llength $unclocked] unclocked pins, all spare flops' clock pins on their tie nets"
    }
}
