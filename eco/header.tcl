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
    if {$tied} {
        dict lappend free $master [list $inst {*}[centre $inst]]
        dict set spare_ties [$inst getName] $net
    }
}

# MAPPING
# Each gate goes onto a spare of its own master or onto one that gives the same function with its
# other inputs left on the tie cell at 0: a NAND2 onto an AOI21 (B low) or an OAI21 (A2 low), a NOR2
# onto a NOR3, an inverter onto a NOR2 or NOR3. Substitutes cost a few microns more than the master
# itself, so that they are used where the master is far. Pin maps run from the gate's pins to the
# spare's.
proc mix_master {role} {
    foreach {name master} $::spare_mix { if {[string match $role* $name]} { return $master } }
    error "the spare mix has no $role"
}
set substitutes [dict create \
    [mix_master nand2] [list [mix_master nand2] {A A B B} [mix_master aoi21] {A A1 B A2} [mix_master oai21] {A A1 B B}] \
    [mix_master nor2] [list [mix_master nor2] {A A B B} [mix_master nor3] {A A B B}] \
    [mix_master inv] [list [mix_master inv] {A A} [mix_master nor2] {A A} [mix_master nor3] {A A}]]
set substitute_cost [expr {4.0 * $dbu}]
# A register's x1 output takes a long branch worst, so its place weighs three times a gate's.
set register_weight 3

# Gates are taken in order of their inputs, each onto the free spare nearest the mean of what it
# connects to: its inputs' places and, for the last gate, the loads of the flag.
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
            set weight [expr {[dict exists $port_nets $net] ? $register_weight : 1}]
            for {set copy 0} {$copy < $weight} {incr copy} { lappend points [dict get $places $net] }
        }
        if {!$ready} {
            lappend waiting $gate
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        if {[dict exists $substitutes $master]} {
            set options [dict get $substitutes $master]
        } else {
            set own {}
            foreach pin [dict keys $connections] { if {$pin ne "Y"} { lappend own $pin $pin } }
            set options [list $master $own]
        }
        set best {}
        foreach {spare_master pin_map} $options {
            if {![dict exists $free $spare_master]} continue
            set cost [expr {$spare_master eq $master ? 0.0 : $substitute_cost}]
            set index 0
            foreach candidate [dict get $free $spare_master] {
                set distance [expr {hypot([lindex $candidate 1] - $x, [lindex $candidate 2] - $y)}]
                if {$best eq "" || $distance + $cost < [lindex $best 0]} {
                    set best [list [expr {$distance + $cost}] $spare_master $index $pin_map $distance]
                }
                incr index
            }
        }
        if {$best eq ""} { error "no free spare for gate $name ($master)" }
        lassign $best score spare_master index pin_map distance
        set spare [lindex [dict get $free $spare_master] $index]
        dict set free $spare_master [lreplace [dict get $free $spare_master] $index $index]
        lassign $spare inst spare_x spare_y
        dict set pin_map Y Y
        lappend mapped [list $name $inst $connections $pin_map]
        dict set places [dict get $connections Y] [list $spare_x $spare_y]
        puts [format "gate %-6s %-20s on %-20s %-20s %6.1f um from its target" $name $master [$inst getName] \
            $spare_master [expr {$distance / $dbu}]]
        set progress 1
    }
    if {!$progress} { error "the cone has gates whose inputs nothing drives" }
    set remaining $waiting
}

# IMPROVEMENT
# The greedy pass places each gate before its loads are known. Each gate then moves to a free spare
# that can take it wherever that shortens the nets it is on, measured as half perimeters with the
# registers' and the flag loads' places fixed, until no move helps.
proc net_length {net_name} {
    set points {}
    if {[dict exists $::places $net_name] && ([dict exists $::port_nets $net_name] || $net_name eq "word_is_header_n")} {
        lappend points [dict get $::places $net_name]
    }
    foreach gate_name [dict get $::net_gates $net_name] { lappend points [dict get $::gate_places $gate_name] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set net_gates {}
set gate_places {}
set gate_index {}
set index 0
foreach gate $mapped {
    lassign $gate name inst connections pin_map
    dict for {pin net_name} $connections { dict lappend net_gates $net_name $name }
    dict set gate_places $name [centre $inst]
    dict set gate_index $name $index
    incr index
}
foreach gate $gates {
    lassign $gate name master connections
    dict set gate_masters $name $master
}
set moves 0
for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach gate $mapped {
        lassign $gate name inst connections pin_map
        set master [dict get $gate_masters $name]
        set nets [lsort -unique [dict values $connections]]
        set before [tcl::mathop::+ {*}[lmap net_name $nets { net_length $net_name }]]
        set here [dict get $gate_places $name]
        set options [expr {[dict exists $substitutes $master] ? [dict get $substitutes $master] : {}}]
        if {$options eq ""} {
            foreach pin [dict keys $connections] { if {$pin ne "Y"} { lappend own $pin $pin } }
            set options [list $master $own]
            unset own
        }
        set best {}
        foreach {spare_master spare_pins} $options {
            if {![dict exists $free $spare_master]} continue
            set candidate_index 0
            foreach candidate [dict get $free $spare_master] {
                dict set gate_places $name [lrange $candidate 1 2]
                set after [expr {[tcl::mathop::+ {*}[lmap net_name $nets { net_length $net_name }]] +
                    ($spare_master eq $master ? 0.0 : $substitute_cost)}]
                set now [expr {$before + ([[$inst getMaster] getName] eq $master ? 0.0 : $substitute_cost)}]
                if {$after < $now - 0.5 * $dbu && ($best eq "" || $after < [lindex $best 0])} {
                    set best [list $after $spare_master $candidate_index $spare_pins $candidate]
                }
                incr candidate_index
            }
        }
        dict set gate_places $name $here
        if {$best eq ""} continue
        lassign $best after spare_master candidate_index spare_pins candidate
        # The old spare goes back to the free list.
        dict lappend free [[$inst getMaster] getName] [list $inst {*}$here]
        dict set free $spare_master [lreplace [dict get $free $spare_master] $candidate_index $candidate_index]
        set new_inst [lindex $candidate 0]
        dict set spare_pins Y Y
        set mapped [lreplace $mapped [dict get $gate_index $name] [dict get $gate_index $name] \
            [list $name $new_inst $connections $spare_pins]]
        dict set gate_places $name [lrange $candidate 1 2]
        incr moved
    }
    incr moves $moved
    if {$moved == 0} break
}
puts "mapping improved by $moves moves"
foreach gate $mapped {
    lassign $gate name inst connections pin_map
    dict set places [dict get $connections Y] [centre $inst]
}

# INPUT BUFFERS
# The registers are x1 flops whose outputs already drive the hop decode, so a long new branch breaks
# the slew limit. An input whose spares lie farther than buffer_reach from its register is taken
# through the nearest free spare buffer instead, where that spare is no farther than buffer_near and
# nearer than half the reach. An XOR with B low also passes the input and stands in where no buffer
# is that near, but only for a reach up to xor_reach, because its x1 output is weak.
set buffer_reach [expr {12.0 * $dbu}]
set buffer_near [expr {12.0 * $dbu}]
set buffers [list [mix_master buf] {A A} [mix_master xor2] {A A}]
set xor_reach [expr {30.0 * $dbu}]
set input_loads {}
foreach gate $mapped {
    lassign $gate name inst connections pin_map
    dict for {pin net_name} $connections {
        if {$pin ne "Y" && [dict exists $port_nets $net_name]} { dict lappend input_loads $net_name $inst }
    }
}
set reaches {}
dict for {net_name insts} $input_loads {
    lassign [dict get $places $net_name] x y
    set reach 0.0
    foreach inst $insts {
        lassign [centre $inst] load_x load_y
        set reach [expr {max($reach, hypot($load_x - $x, $load_y - $y))}]
    }
    lappend reaches [list $net_name $reach]
}
set input_buffers {}
foreach item [lsort -real -decreasing -index 1 $reaches] {
    lassign $item net_name reach
    if {$reach <= $buffer_reach} break
    lassign [dict get $places $net_name] x y
    set best {}
    foreach {spare_master pin_map} $buffers {
        if {![dict exists $free $spare_master] || ([string match XOR* $spare_master] && $reach > $xor_reach)} continue
        set index 0
        foreach candidate [dict get $free $spare_master] {
            set distance [expr {hypot([lindex $candidate 1] - $x, [lindex $candidate 2] - $y)}]
            if {$distance <= $buffer_near && $distance <= $reach / 2 && $best eq ""} {
                set best [list $distance $spare_master $index $pin_map]
            } elseif {$distance <= $buffer_near && $distance <= $reach / 2 && $distance < [lindex $best 0]
                && [lindex $best 1] eq $spare_master} {
                set best [list $distance $spare_master $index $pin_map]
            }
            incr index
        }
    }
    if {$best eq ""} continue
    lassign $best distance spare_master index pin_map
    set inst [lindex [dict get $free $spare_master] $index 0]
    dict set free $spare_master [lreplace [dict get $free $spare_master] $index $index]
    set buffered "buffered_[string map {\[ _ \] {}} $net_name]"
    lappend mapped [list buffer_$buffered $inst [list A $net_name Y $buffered] [list A [dict get $pin_map A] Y Y]]
    dict set input_buffers $net_name $buffered
    puts [format "input %-16s reaches %5.1f um; buffered by %-20s %5.1f um from its register" $net_name \
        [expr {$reach / $dbu}] [$inst getName] [expr {$distance / $dbu}]]
}

# The cone's gates read a buffered input from its buffer.
set mapped [lmap gate $mapped {
    lassign $gate name inst connections pin_map
    if {![string match buffer_* $name]} {
        set connections [dict map {pin net_name} $connections {
            expr {$pin ne "Y" && [dict exists $input_buffers $net_name] ? [dict get $input_buffers $net_name] : $net_name}
        }]
    }
    list $name $inst $connections $pin_map
}]

# CONNECTION
# The spares leave their tie nets, and each cone net becomes a net of the layout.
set changed [dict create]
foreach gate $mapped {
    lassign $gate name inst connections pin_map
    $inst setDoNotTouch 0
    dict for {gate_pin net_name} $connections {
        set iterm [$inst findITerm [dict get $pin_map $gate_pin]]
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

# SLEW REPAIR
# The mapping places gates by distance alone, and x1 spare gates and the registers' x1 outputs break the
# slew limit on wires of two tiles. The timer's placement estimate of every net of the change guides a
# repair made of free spares alone. For the net with the worst slew, three kinds of move are tried:
#   - a gate of the change that drives or loads the net goes to another free spare that can take it;
#   - a free spare buffer takes over the net's spare loads: a BUFx4, an XOR2 with B low, or the two INVx2
#     of one group in series;
#   - the same, taking only the spare loads that lie nearer to the buffer than to the driver.
# Each move is made, estimated and undone; the one that most lowers the nets' summed excess over the
# target stays, and the rounds go on until every net meets the target or no move helps. The target lies
# slew_margin percent under the stepping's limit, as the flow's own repair aims, because the estimate
# read up to 8 ps under the routed extraction on these nets (run r14).
set slew_target [expr {[sta::max_slew_check_limit] * (1.0 - $slew_margin / 100.0)}]
set repair_reach [expr {30.0 * $dbu}]   ;# candidates lie this near the moved gate or the driver
set repair_candidates 10                ;# nearest free spares tried for each move
set repair_rounds 60

# The change's cells: a record for each used spare, gate name to instance, role and pin map.
set cells [dict create]
foreach gate $mapped {
    lassign $gate name inst connections pin_map
    set role [expr {[string match buffer_* $name] ? "buffer" : [dict get $gate_masters $name]}]
    dict set cells $name [list $inst $role $pin_map]
}
proc role_options {role pin_map} {
    if {$role eq "buffer"} { return $::buffers }
    if {[dict exists $::substitutes $role]} { return [dict get $::substitutes $role] }
    set own {}
    dict for {pin spare_pin} $pin_map { if {$pin ne "Y"} { lappend own $pin $pin } }
    list $role $own
}

# Reconnections are journalled, so that a move can be undone. Held nets and cells give way for the change.
proc reconnect {iterm net} {
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set held_nets {}
    foreach held_net [list $old $net] {
        if {$held_net ne "NULL"} {
            dict set held_nets $held_net [$held_net isDoNotTouch]
            $held_net setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
    dict for {held_net flag} $held_nets { $held_net setDoNotTouch $flag }
    $inst setDoNotTouch $held_inst
}
set journal {}
proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    lappend ::journal [list $iterm $old]
    reconnect $iterm $net
}
proc undo {mark} {
    while {[llength $::journal] > $mark} {
        lassign [lindex $::journal end] iterm old
        set ::journal [lrange $::journal 0 end-1]
        reconnect $iterm $old
    }
}

# Moves. A gate's pins keep their nets on the new spare, and the old spare's inputs go back to its tie.
proc relocate {name spare spare_pins} {
    lassign [dict get $::cells $name] inst role pin_map
    dict set spare_pins Y Y
    foreach {pin spare_pin} $pin_map {
        set iterm [$inst findITerm $spare_pin]
        attach [$spare findITerm [dict get $spare_pins $pin]] [$iterm getNet]
        attach $iterm [expr {$pin eq "Y" ? "NULL" : [dict get $::spare_ties [$inst getName]]}]
    }
}
# A buffer made of one spare (pins A and Y) or of two INVx2 in series takes the given loads.
set repeaters 0
proc insert_buffer {net spares loads} {
    set input $net
    foreach spare $spares {
        set output [odb::dbNet_create $::block "$::eco_prefix[incr ::repeaters]_repeated"]
        lappend ::created $output
        attach [$spare findITerm A] $input
        attach [$spare findITerm Y] $output
        set input $output
    }
    foreach iterm $loads { attach $iterm $input }
}
set created {}
proc forget_created {} {
    foreach net $::created { if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net } }
    set ::created {}
}

# The nets of the change are those on the used spares, tie nets left out, and the header bit's.
# A move in trial is not booked yet, so the instances of its journal count too.
proc change_nets {} {
    set nets [dict create]
    set insts [lmap cell [dict values $::cells] { lindex $cell 0 }]
    foreach entry $::journal { lappend insts [[lindex $entry 0] getInst] }
    foreach inst [lsort -unique $insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
            dict set nets $net 1
        }
    }
    dict keys $nets
}
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
# Excess over the target summed over the change's nets, and the worst slew with its net.
proc slew_cost {} {
    estimate_parasitics -placement
    set excess 0.0
    set worst {0.0 NULL}
    foreach net [change_nets] {
        set slew [net_slew $net]
        set excess [expr {$excess + max(0.0, $slew - $::slew_target)}]
        if {$slew > [lindex $worst 0]} { set worst [list $slew $net] }
    }
    list $excess {*}$worst
}
proc nearest_free {masters x y count} {
    set found {}
    foreach master $masters {
        if {![dict exists $::free $master]} continue
        foreach candidate [dict get $::free $master] {
            lassign $candidate inst spare_x spare_y
            set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
            if {$distance <= $::repair_reach} { lappend found [list $distance $master $inst] }
        }
    }
    lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]
}
proc take_free {inst} {
    set master [[$inst getMaster] getName]
    set list [dict get $::free $master]
    set index [lsearch -index 0 $list $inst]
    dict set ::free $master [lreplace $list $index $index]
}
proc give_free {inst} {
    dict lappend ::free [[$inst getMaster] getName] [list $inst {*}[centre $inst]]
}
proc cell_of_inst {inst} {
    dict for {name cell} $::cells { if {[lindex $cell 0] eq $inst} { return $name } }
    return ""
}

# The moves for one net, each a script of attach calls and a script that books it once chosen.
proc net_moves {net} {
    set moves {}
    set driver [$net getFirstOutput]
    set driver_place [centre [$driver getInst]]
    set spare_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [cell_of_inst [$iterm getInst]] ne ""} { lappend spare_loads $iterm }
    }
    # Gates of the change on the net, moved to other free spares.
    set gates [lmap iterm [concat [list $driver] $spare_loads] { cell_of_inst [$iterm getInst] }]
    foreach name [lsort -unique $gates] {
        if {$name eq ""} continue
        lassign [dict get $::cells $name] inst role pin_map
        lassign [centre $inst] x y
        foreach {master spare_pins} [role_options $role $pin_map] {
            foreach candidate [nearest_free [list $master] $x $y $::repair_candidates] {
                set spare [lindex $candidate 2]
                lappend moves [list "relocate $name to [$spare getName]" \
                    [list relocate $name $spare $spare_pins] \
                    [list book_relocation $name $spare $spare_pins]]
            }
        }
    }
    # Spare buffers near the driver, taking all the net's spare loads or the far ones.
    if {[llength $spare_loads] == 0} { return $moves }
    lassign $driver_place x y
    set options {}
    foreach candidate [nearest_free [list [mix_master buf] [mix_master xor2]] $x $y $::repair_candidates] {
        lappend options [list [lindex $candidate 2]]
    }
    set inverters [nearest_free [list [mix_master inv]] $x $y 100]
    foreach first $inverters {
        foreach second $inverters {
            set a [lindex $first 2]
            set b [lindex $second 2]
            if {$a eq $b || [lindex $first 0] > [lindex $second 0]} continue
            if {[distance [centre $a] [centre $b]] > 2.0 * $::dbu} continue
            lappend options [list $a $b]
        }
    }
    foreach spares $options {
        set place [centre [lindex $spares 0]]
        set far {}
        foreach iterm $spare_loads {
            set load [centre [$iterm getInst]]
            if {[distance $load $place] < [distance $load $driver_place]} {
                lappend far $iterm
            }
        }
        foreach loads [lsort -unique [list $spare_loads $far]] {
            if {[llength $loads] == 0} continue
            lappend moves [list "buffer [$net getName] by [lmap s $spares { $s getName }] for [llength $loads] loads" \
                [list insert_buffer $net $spares $loads] [list book_buffer $spares]]
        }
    }
    return $moves
}
proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])} }
proc book_relocation {name spare spare_pins} {
    lassign [dict get $::cells $name] inst role pin_map
    take_free $spare
    give_free $inst
    $inst setDoNotTouch 1
    dict set spare_pins Y Y
    dict set ::cells $name [list $spare $role $spare_pins]
}
proc book_buffer {spares} {
    foreach spare $spares {
        take_free $spare
        set master [[$spare getMaster] getName]
        set role [expr {$master eq [mix_master inv] ? $master : "buffer"}]
        dict set ::cells "repeater_[$spare getName]" [list $spare $role {A A Y Y}]
    }
}

lassign [slew_cost] excess worst worst_net
puts [format "slew repair: target %.1f ps, summed excess %.1f ps, worst %.1f ps on %s" $slew_target $excess \
    $worst [$worst_net getName]]
set stuck {}
for {set round 1} {$round <= $repair_rounds && $excess > 0.0} {incr round} {
    # The worst net that a move may still help.
    set order [lsort -real -decreasing -index 0 [lmap net [change_nets] { list [net_slew $net] $net }]]
    set target_net ""
    foreach item $order {
        lassign $item slew net
        if {$slew <= $slew_target} break
        if {![dict exists $stuck $net]} {
            set target_net $net
            break
        }
    }
    if {$target_net eq ""} break
    set best {}
    foreach move [net_moves $target_net] {
        lassign $move text apply book
        set mark [llength $journal]
        eval $apply
        lassign [slew_cost] after after_worst
        undo $mark
        forget_created
        if {$after < $excess - 0.1 && ($best eq "" || $after < [lindex $best 0])} {
            set best [list $after $after_worst $move]
        }
    }
    if {$best eq ""} {
        dict set stuck $target_net 1
        puts [format "round %2d: no move helps %s (%.1f ps)" $round [$target_net getName] [net_slew $target_net]]
        continue
    }
    lassign $best after after_worst move
    lassign $move text apply book
    eval $apply
    eval $book
    set created {}
    set stuck {}
    lassign [slew_cost] excess worst worst_net
    puts [format "round %2d: %s; summed excess %.1f ps, worst %.1f ps on %s" $round $text $excess $worst \
        [$worst_net getName]]
}
foreach {name cell} $cells {
    foreach iterm [[lindex $cell 0] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
}
foreach entry $journal {
    lassign $entry iterm old
    if {$old ne "NULL"} { dict set changed [$old getName] 1 }
}
puts [format "slew repair: worst estimated slew %.1f ps on %s, %d spares in the change" $worst [$worst_net getName] \
    [dict size $cells]]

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
dict for {name cell} $cells {
    set inst [lindex $cell 0]
    puts $file "[$inst getName] [[$inst getMaster] getName] $name"
}
close $file
puts "header ECO: [dict size $cells] spares used, [llength $moved_loads] loads moved, [llength $route_nets] nets to route, [llength $kept_nets] of them keeping their wiring"
write_def $results/eco_unrouted.def
write_db $results/eco_unrouted.odb
