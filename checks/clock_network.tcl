# RESULT LINES
proc finish {name ok figure {reason ""}} {
    if {$ok} {
        puts "PASS $name $figure"
        exit 0
    }
    puts "FAIL $name $figure $reason"
    exit 1
}

# ARGUMENTS
# openroad takes no arguments after its script, so the shell header of each check passes them in
# CHECK_ARGS, one a line.
proc parse_arguments {name usage defaults repeatable} {
    if {![info exists ::env(CHECK_ARGS)] || [string trim $::env(CHECK_ARGS)] eq ""} {
        puts $usage
        finish $name 0 - "no arguments"
    }
    set options $defaults
    foreach key $repeatable {
        dict set options $key {}
    }
    set words [split $::env(CHECK_ARGS) "\n"]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        set key [string range $word 2 end]
        if {![string match --* $word] || !([dict exists $defaults $key] || $key in $repeatable)} {
            puts $usage
            finish $name 0 - "unknown argument $word"
        }
        incr index
        if {$index >= [llength $words]} {
            finish $name 0 - "$word needs a value"
        }
        set value [lindex $words $index]
        if {$key in $repeatable} {
            dict lappend options $key $value
        } else {
            dict set options $key $value
        }
    }
    foreach key $repeatable {
        if {[llength [dict get $options $key]] == 0 && [dict exists $defaults $key]} {
            dict set options $key [dict get $defaults $key]
        }
    }
    return $options
}

proc expand_files {name kind patterns} {
    set files {}
    foreach pattern $patterns {
        set found [glob -nocomplain -- $pattern]
        if {[llength $found] == 0} {
            finish $name 0 - "$kind file not found: $pattern"
        }
        lappend files {*}[lsort $found]
    }
    if {[llength $files] == 0} {
        finish $name 0 - "no $kind file given"
    }
    return $files
}

# DESIGN
# Standard cell Liberty must come before the SRAM views, which are in ns; the commands are set to ps
# and fF afterwards either way, because the project's SDC is written in them.
proc load_design {name options} {
    foreach key {def spef sdc} {
        set file [dict get $options $key]
        if {$file eq "" || ![file readable $file]} {
            finish $name 0 - "$key file not found: '$file'"
        }
    }
    foreach lef [expand_files $name LEF [dict get $options lef]] {
        read_lef $lef
    }
    foreach lib [expand_files $name Liberty [dict get $options lib]] {
        read_liberty $lib
    }
    read_def [dict get $options def]
    set_cmd_units -time ps -capacitance fF
    read_sdc [dict get $options sdc]
    read_spef [dict get $options spef]
    release_constant_gates
    set_propagated_clock [all_clocks]
}

# The timer passes no rising edge through a clock gate whose enable is tied off, which would leave
# its registers out. Such enables are disconnected in this session only.
proc release_constant_gates {} {
    foreach cell [get_cells -hierarchical *] {
        if {![get_property $cell is_clock_gate]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set net [pin_net $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set source [get_cells -of_objects $driver]
                if {[llength [get_pins -quiet -of_objects $source -filter "direction == input"]] == 0} {
                    puts "note: [get_full_name $pin] is tied by [get_full_name $source] and left open here"
                    disconnect_pin [get_full_name $net] $pin
                }
            }
        }
    }
}

# CLOCK NETWORK
proc pin_net {pin} {
    if {[get_property $pin is_port]} {
        set term [$pin term]
        set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    return [expr {$net eq "NULL" ? "" : $net}]
}

# Walks from the clock's source through buffers, inverters, clock gates and any other combinational
# cell. A register or macro clock pin ends the walk. Returns a dict with the sinks (pin, kind, gated),
# every pin of the network, and the nets passed.
proc trace_clock {clock_name} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        return -code error "clock $clock_name is not defined by the SDC"
    }
    set sinks {}
    set pins {}
    set data_pins {}
    set nets {}
    set queue {}
    foreach source [get_property $clock sources] {
        lappend pins $source
        set net [pin_net $source]
        if {$net ne ""} {
            lappend queue [list $net 0]
        }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net gated
        set queue [lrange $queue 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        lappend nets $net
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                lappend pins $pin
                continue
            }
            lappend pins $pin
            set cell [get_cells -of_objects $pin]
            set master [[sta::sta_to_db_inst $cell] getMaster]
            if {[$master isBlock]} {
                dict set sinks [get_full_name $pin] [list $pin macro $gated]
                continue
            }
            if {[get_property $cell is_clock_gate]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend pins $output
                    set next [pin_net $output]
                    if {$next ne ""} {
                        lappend queue [list $next 1]
                    }
                }
                continue
            }
            if {[get_property $pin is_register_clock]} {
                dict set sinks [get_full_name $pin] [list $pin register $gated]
                continue
            }
            set sequential 0
            foreach other [get_pins -of_objects $cell] {
                if {[get_property $other is_register_clock]} {
                    set sequential 1
                }
            }
            if {$sequential} {
                lappend data_pins $pin
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pins $output
                set next [pin_net $output]
                if {$next ne ""} {
                    lappend queue [list $next $gated]
                }
            }
        }
    }
    return [dict create sinks $sinks pins $pins nets $nets data_pins $data_pins]
}

# Driver pins of the network whose nets the SPEF left without parasitics.
proc unannotated_drivers {network} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set missing [dict create]
    foreach line [lrange [split $report "\n"] 1 end] {
        set pin_name [string trim $line]
        if {$pin_name ne "" && ![string match "Found *" $pin_name]} {
            dict set missing $pin_name 1
        }
    }
    set found {}
    foreach pin [dict get $network pins] {
        set pin_name [get_full_name $pin]
        if {[dict exists $missing $pin_name]} {
            lappend found $pin_name
        }
    }
    return [lsort -unique $found]
}

proc number {text} {
    if {[string is double -strict $text] && ![string match -nocase *inf* $text]} {
        return $text
    }
    return ""
}

proc format_ps {value} {
    format %.1f $value
}
