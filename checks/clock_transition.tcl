#!/bin/sh
# openroad takes no arguments after its script, so they go through the environment \
CHECK_ARGS=$(printf '%s\n' "$@"); export CHECK_ARGS; exec openroad -no_init -no_splash -threads 4 -exit "$0"

source [file join [file dirname [info script]] clock_network.tcl]

set name clock_transition
set usage "usage: clock_transition.tcl --def FILE --lef FILE... --lib FILE... --spef FILE --sdc FILE\
 \[--clock core_clk --clock fe_clk\] \[--limit 80\] \[--worst 5\]"
set options [parse_arguments $name $usage \
    {def "" spef "" sdc "" clock {core_clk fe_clk} limit 80 worst 5} {lef lib clock}]

proc main {name options} {
    set limit [dict get $options limit]
    load_design $name $options

    set networks {}
    foreach clock_name [dict get $options clock] {
        set network [trace_clock $clock_name]
        if {[dict size [dict get $network sinks]] == 0} {
            finish $name 0 - "no clock pin found on the $clock_name network"
        }
        set unannotated [unannotated_drivers $network]
        if {[llength $unannotated] > 0} {
            puts "clock nets without parasitics: [lrange $unannotated 0 9]"
            finish $name 0 - "[llength $unannotated] nets of $clock_name have no parasitics in the SPEF"
        }
        dict set networks $clock_name $network
    }

    sta::find_timing_cmd 1
    set slews {}
    # Every pin from the source to the clock pins, drivers and loads alike.
    dict for {clock_name network} $networks {
        set clock_slews {}
        foreach pin [dict get $network pins] {
            set value [number [get_property $pin slew_max]]
            if {$value eq ""} {
                finish $name 0 - "no transition computed at [get_full_name $pin]"
            }
            lappend clock_slews [list [get_full_name $pin] $value $clock_name]
        }
        set clock_slews [lsort -unique -index 0 $clock_slews]
        set worst [lindex [lsort -real -decreasing -index 1 $clock_slews] 0]
        puts [format "%-10s %6d pins  %4d nets  max %6s ps at %s" $clock_name [llength $clock_slews] \
            [llength [dict get $network nets]] [format_ps [lindex $worst 1]] [lindex $worst 0]]
        lappend slews {*}$clock_slews
    }

    # REPORT
    set ranked [lsort -real -decreasing -index 1 $slews]
    set over 0
    foreach slew $ranked {
        if {[lindex $slew 1] > $limit} {
            incr over
        }
    }
    puts "worst pins:"
    foreach slew [lrange $ranked 0 [expr {[dict get $options worst] - 1}]] {
        lassign $slew pin_name value clock_name
        puts [format "  %7s ps  %-9s %s" [format_ps $value] $clock_name $pin_name]
    }
    set worst [lindex $ranked 0]
    puts "$over clock pins over $limit ps"
    if {[lindex $worst 1] > $limit} {
        finish $name 0 [format_ps [lindex $worst 1]] "clock transition over $limit ps at [lindex $worst 0]"
    }
    finish $name 1 [format_ps [lindex $worst 1]]
}

if {[catch {main $name $options} message]} {
    puts stderr $::errorInfo
    finish $name 0 - "cannot run: $message"
}
