#!/bin/sh
# openroad takes no arguments after its script, so they go through the environment \
CHECK_ARGS=$(printf '%s\n' "$@"); export CHECK_ARGS; exec openroad -no_init -no_splash -threads 4 -exit "$0"

source [file join [file dirname [info script]] clock_network.tcl]

set name insertion_delay
set usage "usage: insertion_delay.tcl --def FILE --lef FILE... --lib FILE... --spef FILE --sdc FILE\
 \[--clock core_clk\] \[--limit 350\] \[--worst 5\]"
set options [parse_arguments $name $usage \
    {def "" spef "" sdc "" clock core_clk limit 350 worst 5} {lef lib}]

# The rising edge is at 0, so the late arrival at a sink is its insertion delay.
proc sink_arrivals {sinks} {
    set arrivals {}
    dict for {pin_name sink} $sinks {
        lassign $sink pin kind gated
        lappend arrivals [list $pin_name $kind $gated [number [get_property $pin arrival_max_rise]]]
    }
    return $arrivals
}

proc select {arrivals kind gated} {
    set chosen {}
    foreach arrival $arrivals {
        if {[lindex $arrival 1] eq $kind && ($gated eq "" || [lindex $arrival 2] == $gated)} {
            lappend chosen $arrival
        }
    }
    return $chosen
}

proc summary {label arrivals} {
    if {[llength $arrivals] == 0} {
        puts [format "%-13s %6d sinks" $label 0]
        return
    }
    set values [lmap arrival $arrivals { lindex $arrival 3 }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-13s %6d sinks  min %7s  max %7s  skew %6s ps" $label [llength $values] \
        [format_ps $low] [format_ps $high] [format_ps [expr {$high - $low}]]]
}

proc main {name options} {
    set clock_name [dict get $options clock]
    set limit [dict get $options limit]
    load_design $name $options
    set network [trace_clock $clock_name]

    # PARASITICS
    set unannotated [unannotated_drivers $network]
    if {[llength $unannotated] > 0} {
        puts "clock nets without parasitics: [lrange $unannotated 0 9]"
        finish $name 0 - "[llength $unannotated] nets of $clock_name have no parasitics in the SPEF"
    }

    # SINKS
    sta::find_timing_cmd 1
    set sinks [dict get $network sinks]
    if {[dict size $sinks] == 0} {
        finish $name 0 - "no clock pin found on the $clock_name network"
    }
    set unclocked {}
    set timed {}
    foreach arrival [sink_arrivals $sinks] {
        if {[lindex $arrival 3] eq ""} {
            lappend unclocked [lindex $arrival 0]
        } else {
            lappend timed $arrival
        }
    }
    if {[llength $unclocked] > 0} {
        puts "sinks without a rising clock edge: [lrange $unclocked 0 9]"
        finish $name 0 - "[llength $unclocked] clock pins of $clock_name get no rising edge"
    }

    # Every SRAM must hang on this tree.
    set reached [dict create]
    foreach arrival [select $timed macro ""] {
        set cell [get_cells -of_objects [lindex [dict get $sinks [lindex $arrival 0]] 0]]
        dict set reached [[sta::sta_to_db_inst $cell] getId] 1
    }
    set missing_macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && ![dict exists $reached [$inst getId]]} {
            lappend missing_macros [$inst getName]
        }
    }
    if {[llength $missing_macros] > 0} {
        finish $name 0 - "[llength $missing_macros] macros not clocked by $clock_name: [lrange $missing_macros 0 9]"
    }

    # REPORT
    summary "registers" [select $timed register 0]
    summary "gated leaves" [select $timed register 1]
    summary "macros" [select $timed macro ""]
    summary "all sinks" $timed
    set ranked [lsort -real -decreasing -index 3 $timed]
    puts "worst sinks:"
    foreach arrival [lrange $ranked 0 [expr {[dict get $options worst] - 1}]] {
        lassign $arrival pin_name kind gated value
        puts [format "  %8s ps  %-8s %s" [format_ps $value] $kind $pin_name]
    }
    set data_pins [dict get $network data_pins]
    if {[llength $data_pins] > 0} {
        puts "note: $clock_name also reaches [llength $data_pins] data pins of registers"
    }

    # The plan's estimates carry no derates.
    set worst [lindex $ranked 0 3]
    unset_timing_derate
    sta::find_timing_cmd 1
    set nominal [tcl::mathfunc::max {*}[lmap arrival [sink_arrivals $sinks] { lindex $arrival 3 }]]
    puts "worst insertion delay [format_ps $worst] ps with the SDC's derates, [format_ps $nominal] ps without,\
        limit $limit ps"

    if {$worst > $limit} {
        finish $name 0 [format_ps $worst] "insertion delay over $limit ps at [lindex $ranked 0 0]"
    }
    finish $name 1 [format_ps $worst]
}

if {[catch {main $name $options} message]} {
    puts stderr $::errorInfo
    finish $name 0 - "cannot run: $message"
}
