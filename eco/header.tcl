source flow/settings.tcl
source flow/common.tcl

# SETTINGS
set base $::env(BASE_RESULTS)
set cone_netlist $::env(CONE_NETLIST)
set eco_sdc $::env(ECO_SDC)
set eco_prefix eco_header_
set held_from M5                ;# this layer and all above it, with their vias, stay as signed off

# BASE DATABASE
read_physical
read_timing $corner_names
read_db $base/5_final.odb
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
setup_parasitics
read_spef $base/5_final.spef
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_stage 5_base

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Registers by name without the suffix synthesis gives them, and the inverted output of one with its place.
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    dict lappend registers [lindex [split [string map {\\ {}} [$inst getName]] "\$"] 0] $inst
}
proc register_output {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "register $name is not one cell of the layout"
    }
    set inst [lindex [dict get $::registers $name] 0]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "register $name drives nothing" }
    list $net [centre $inst]
}

# CONE
# The synthesized header check: gates with their pins' nets, in the order written.
set file [open $cone_netlist]
set text [read $file]
close $file
set gates {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        dict set connections $pin [string trim $net]
    }
    lappend gates [list $name $master $connections]
}
if {[regexp {\n\s*assign\s} $text]} { error "$cone_netlist has assignments, which the mapping does not take" }
puts "header check: [llength $gates] gates"

# The cone's ports on the registers' nets.
set port_nets {}
set places {}
lassign [register_output u_ingress_fifo.fifo_hdr_q] header_net header_place
dict set port_nets fifo_hdr_n $header_net
dict set places fifo_hdr_n $header_place
lassign [register_output u_hop_control.hop_open_q] net place
dict set port_nets hop_open_n $net
dict set places hop_open_n $place
for {set bit 0} {$bit < 32} {incr bit} {
    lassign [register_output "u_ingress_fifo.fifo_data_q\[$bit\]"] net place
    dict set port_nets "fifo_data_n\[$bit\]" $net
    dict set places "fifo_data_n\[$bit\]" $place
}

# The loads that the new flag takes over: every functional load of the header bit. The scan chain
# keeps the register's own output.
set moved_loads {}
set load_x 0.0
set load_y 0.0
foreach iterm [$header_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} { error "the header bit feeds buffer [$inst getName]" }
    lappend moved_loads $iterm
    lassign [centre $inst] x y
    set load_x [expr {$load_x + $x}]
    set load_y [expr {$load_y + $y}]
}
if {[llength $moved_loads] == 0} { error "the header bit has no functional load" }
dict set places word_is_header_n [list [expr {$load_x / [llength $moved_loads]}] [expr {$load_y / [llength $moved_loads]}]]
puts "header bit [$header_net getName]: [llength $moved_loads] loads move to the new flag"

# SPARES
# Free spares are those whose inputs are all still on their group's tie cell.
set free {}
foreach inst [$block getInsts] {
    if {![string match "$spare_prefix*" [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match "$spare_prefix*" [[$driver getInst] getName]]
            || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 0 }
    }
    if {$tied} { dict lappend free $master [list $inst {*}[centre $inst]] }
}

# MAPPING
# Gates are taken in order of their inputs, each onto the free spare of its master nearest the mean of
# what it connects to: its inputs' places and, for the last gate, the loads of the flag.
set mapped {}
set remaining $gates
while {[llength $remaining] > 0} {
    set progress 0
    set waiting {}
    foreach gate $remaining {
        lassign $gate name master connections
        set points {}
        set ready 1
        dict for {pin net} $connections {
            if {$pin eq "Y"} {
                if {$net eq "word_is_header_n"} { lappend points [dict get $places $net] }
                continue
            }
            if {![dict exists $places $net]} {
                set ready 0
                break
            }
            lappend points [dict get $places $net]
        }
        if {!$ready} {
            lappend waiting $gate
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
            error "no free spare $master for gate $name"
        }
        set best -1
        set best_distance 0
        set index 0
        foreach candidate [dict get $free $master] {
            set distance [expr {hypot([lindex $candidate 1] - $x, [lindex $candidate 2] - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set spare [lindex [dict get $free $master] $best]
        dict set free $master [lreplace [dict get $free $master] $best $best]
        lassign $spare inst spare_x spare_y
        lappend mapped [list $name $inst $connections]
        dict set places [dict get $connections Y] [list $spare_x $spare_y]
        puts [format "gate %-6s %-22s on %-22s %6.1f um from its target" $name $master [$inst getName] \
            [expr {$best_distance / $dbu}]]
        set progress 1
    }
    if {!$progress} { error "the cone has gates whose inputs nothing drives" }
    set remaining $waiting
}

# CONNECTION
# The spares leave their tie nets, and each cone net becomes a net of the layout.
set changed [dict create]
foreach gate $mapped {
    lassign $gate name inst connections
    $inst setDoNotTouch 0
    dict for {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set changed [$old getName] 1
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held
        }
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } else {
            set layout_name "$eco_prefix[string map {\[ _ \] {}} $net_name]"
            set net [$block findNet $layout_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $layout_name] }
        }
        $iterm connect $net
        dict set changed [$net getName] 1
    }
}
set flag [$block findNet "${eco_prefix}word_is_header_n"]
if {$flag eq "NULL"} { error "no gate of the cone drives word_is_header_n" }
foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $flag
}
dict set changed [$header_net getName] 1

# ROUTING HANDOVER
# The changed nets are routed again below the held layers. A net with wiring on a held layer keeps all
# of its wiring, and the router gives it a second path to its pins below them; the others lose theirs.
set held_level [[[ord::get_db_tech] findLayer $held_from] getRoutingLevel]
set route_nets [lsort [dict keys $changed]]
set kept_nets {}
foreach name $route_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set held 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [[$via getTopLayer] getRoutingLevel]
        } else {
            set layer [[$shape getTechLayer] getRoutingLevel]
        }
        if {$layer >= $held_level} { set held 1 }
    }
    if {$held} {
        lappend kept_nets $name
    } else {
        odb::dbWire_destroy $wire
    }
}
set file [open $results/eco_nets.txt w]
puts $file [join $route_nets "\n"]
close $file
set file [open $results/eco_kept.txt w]
puts $file [join $kept_nets "\n"]
close $file
set file [open $results/eco_spares.txt w]
foreach gate $mapped {
    lassign $gate name inst connections
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
puts "header ECO: [llength $mapped] spares used, [llength $moved_loads] loads moved, [llength $route_nets] nets to route, [llength $kept_nets] of them keeping their wiring"
write_def $results/eco_unrouted.def
write_db $results/eco_unrouted.odb
