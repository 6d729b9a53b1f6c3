source flow/settings.tcl
source flow/common.tcl

open_stage 2_place $corner_names
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK GATES
# Each SRAM's clock comes through a clock gate of its own, enabled by the SRAM's chip enable. The tree
# builder would put the 14 gates and SRAMs on a tree of their own, clocked well before the flops that
# capture the SRAMs' data. Each gate's clock pin therefore leaves the clock net now, and so does the SRAM's
# clock pin, and both join the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set gated [$clock_pin getNet]
    set gate_output [$gated getFirstOutput]
    if {$gate_output eq "NULL" || ![string match $clock_macro_gate [[[$gate_output getInst] getMaster] getName]]} {
        error "[$inst getName]/clk is not driven by a $clock_macro_gate"
    }
    set gate [$gate_output getInst]
    set root [[$gate findITerm CLK] getNet]
    lappend macro_clocks [list $inst $gate $gated]
    [$gate findITerm CLK] disconnect
    $clock_pin disconnect
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -balance_levels

# GATES AT ONE LEVEL
# The tree builder hangs a gate now on a leaf buffer and now one buffer deeper, so the flops of two groups
# can stand a buffer's delay apart. Where the groups' paths are tight and meet, as in a loop through all
# of them, the later gates move onto the tree net of the earliest, and the net is repaired with the rest.
foreach pattern $clock_level_gates {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set level_gates {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend level_gates [list [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] $inst]
        }
    }
    if {[llength $level_gates] == 0} { error "no register group's gate matches $pattern" }
    set level_gates [lsort -real -index 0 $level_gates]
    lassign [lindex $level_gates 0] earliest first
    set level_net [[$first findITerm CLK] getNet]
    foreach entry [lrange $level_gates 1 end] {
        lassign $entry arrival inst
        if {$arrival - $earliest <= $clock_level_tolerance} continue
        set old_net [[$inst findITerm CLK] getNet]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $level_net
        puts [format "%s/CLK moved onto %s, %.1f ps after the earliest gate of %s" [$inst getName] \
            [$level_net getName] [expr {$arrival - $earliest}] $pattern]

        # Tree buffers left with no load go, up the tree.
        while {[lsearch [lmap iterm [$old_net getITerms] {$iterm isInputSignal}] 1] < 0} {
            set output [$old_net getFirstOutput]
            if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} break
            set driver [$output getInst]
            set input_net [[$driver findITerm A] getNet]
            puts "[$driver getName] drives nothing now and goes"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
            set old_net $input_net
        }
    }
}

# TAPS
# The register tree's clock pins that an SRAM gate may join: those of flops and of register groups' gates
# on nets fed from the root through tree buffers alone.
proc on_register_tree {net root} {
    for {set level 0} {$level < 32} {incr level} {
        if {$net eq $root} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set taps {}
set flop_arrivals {}
foreach net [$block getNets] {
    if {$net eq $root || [$net getSigType] ne "CLOCK" || ![on_register_tree $net $root]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] && !([string match ICG* $master] && $master ne $clock_macro_gate)} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {[string match SDFH* $master]} { lappend flop_arrivals $arrival }
        lassign [$inst getLocation] x y
        lappend taps [list $net $x $y $arrival]
    }
}
set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "%d taps on the register tree, flops at %.1f ps on average" [llength $taps] $target]

# Each SRAM's gate joins the register tree beside one of those clock pins, so the SRAM is clocked as a
# register group's gate is, with the gate, its wire to the SRAM and the pin buffer after it. The taps'
# arrivals differ by 150 ps, because the tree balances the flops behind the register groups' gates, not
# the gates themselves. Of the free taps within clock_macro_reach of the nearest to the SRAM's pin, the
# one whose SRAM arrival comes nearest the flops' mean arrival is taken, estimated from the arrival at the
# tap, clock_macro_stages for the gate and pin buffer and clock_macro_wire_delay a um to the pin, with
# clock_macro_wire_weight a um of the gate's distance from the pin added, so that of two taps alike the
# nearer wins. A tree net takes clock_macro_gates_per_net gates at most, or its transition passes the
# limit. The SRAM that would lose most by taking its second-best tree net chooses first. The strong buffer at the SRAM's clock pin, which lies at
# the far end of a bank's pin edge, drives its 25 fF within the clock transition limit.
set pin_master [[ord::get_db] findMaster $clock_macro_pin_buffer]
set offset [expr {round(($macro_halo + 0.5) * $dbu)}]
set reach [expr {round($clock_macro_reach * $dbu)}]
proc tap_estimate {tap pin_x pin_y} {
    lassign $tap net x y arrival
    return [expr {$arrival + $::clock_macro_stages + $::clock_macro_wire_delay * (abs($x - $pin_x) + abs($y - $pin_y)) / $::dbu}]
}
set waiting {}
foreach entry $macro_clocks {
    lassign $entry inst gate gated
    set clock_pin [$inst findITerm clk]
    set box [$inst getBBox]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pin_x [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? $pin_x + $offset : $pin_x - $offset}]
    lappend waiting [list $inst $gate $gated $pin_x $pin_y]
}
set gates_on [dict create]
while {[llength $waiting] > 0} {
    set chosen ""
    foreach entry $waiting {
        lassign $entry inst gate gated pin_x pin_y
        set free {}
        foreach tap $taps {
            set net [lindex $tap 0]
            if {[dict exists $gates_on $net] && [dict get $gates_on $net] >= $clock_macro_gates_per_net} continue
            lassign $tap net x y
            lappend free [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $tap]
        }
        set free [lsort -integer -index 0 $free]
        set on_net [dict create]
        foreach candidate $free {
            lassign $candidate distance tap
            if {$distance > [lindex $free 0 0] + $reach} break
            set cost [expr {abs([tap_estimate $tap $pin_x $pin_y] - $target) + $clock_macro_wire_weight * $distance / $dbu}]
            set net [lindex $tap 0]
            if {![dict exists $on_net $net] || $cost < [lindex [dict get $on_net $net] 0]} {
                dict set on_net $net [list $cost $tap]
            }
        }
        if {[dict size $on_net] == 0} { error "no tap left for [$inst getName]" }
        set ranked [lsort -real -index 0 [dict values $on_net]]
        set best [lindex $ranked 0]
        set regret [expr {[llength $ranked] > 1 ? [lindex $ranked 1 0] - [lindex $best 0] : 1e9}]
        if {$chosen eq "" || $regret > [lindex $chosen 0]} { set chosen [list $regret {*}$best $entry] }
    }
    lassign $chosen regret cost tap entry
    set waiting [lsearch -all -inline -not -exact $waiting $entry]
    lassign $entry inst gate gated pin_x pin_y
    lassign $tap feed feed_x feed_y arrival
    dict incr gates_on $feed

    set name [$inst getName]
    $gate setLocation $feed_x $feed_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $feed
    set buffer [odb::dbInst_create $block $pin_master "${name}_clock_buffer"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    $gated setSigType CLOCK
    set output [odb::dbNet_create $block "${name}_clock_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    [$inst findITerm clk] connect $output
    puts [format "%s/clk through %s from %s, tap at %.1f ps, estimate %.1f ps" $name [$gate getName] \
        [$feed getName] $arrival [tap_estimate $tap $pin_x $pin_y]]
}
global_connect

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $results/3_cts.latency.rpt

# REPAIR
repair_clock_nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
tighten_port_hold $port_hold_margin
repair_timing -hold -hold_margin $hold_margin
read_sdc $flow_sdc
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_cts
save_stage 3_cts
