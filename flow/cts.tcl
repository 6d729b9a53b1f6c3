source flow/settings.tcl
source flow/common.tcl

open_stage 2_place $corner_names
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the 14 SRAMs on a macro tree of their own, clocked well before the flops
# that capture their data. Their clock pins leave the net now and join the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set flops {}
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[string match SDFH* [[$other getMaster] getName]]} { lappend flops $other }
    }
    lappend macro_clocks [list $inst $net $flops]
    $clock_pin disconnect
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -balance_levels

# Each SRAM gets two buffers of its own. The first is a sibling of the leaf buffer of the nearest flop
# that shared its clock before the tree and stands beside it, so the SRAM arrives close to the flops and
# the shared net gains only a small pin. The second stands at the clock pin, which lies at the far end
# of a bank's pin edge, and drives its 25 fF within the clock transition limit.
lassign $clock_macro_buffers feed_master pin_master
set feed_master [[ord::get_db] findMaster $feed_master]
set pin_master [[ord::get_db] findMaster $pin_master]
set offset [expr {round(($macro_halo + 0.5) * $dbu)}]
foreach entry $macro_clocks {
    lassign $entry inst net flops
    set clock_pin [$inst findITerm clk]
    set box [$inst getBBox]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pin_x [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? $pin_x + $offset : $pin_x - $offset}]
    set best ""
    set best_distance 1e30
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set feed $net
    lassign [list $pin_x $pin_y] feed_x feed_y
    if {$best ne ""} {
        set leaf [[$best findITerm CLK] getNet]
        set driver [$leaf getFirstOutput]
        set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
        if {$input ne "NULL"} {
            set feed [$input getNet]
            lassign [[$driver getInst] getLocation] feed_x feed_y
        } else {
            set feed $leaf
        }
    }
    set name [$inst getName]
    set first [odb::dbInst_create $block $feed_master "${name}_clock_feed"]
    $first setLocation $feed_x $feed_y
    $first setPlacementStatus PLACED
    [$first findITerm A] connect $feed
    set middle [odb::dbNet_create $block "${name}_clock_feed_net"]
    [$first findITerm Y] connect $middle
    set second [odb::dbInst_create $block $pin_master "${name}_clock_buffer"]
    $second setLocation $pin_x $pin_y
    $second setPlacementStatus PLACED
    [$second findITerm A] connect $middle
    set output [odb::dbNet_create $block "${name}_clock_net"]
    [$second findITerm Y] connect $output
    $clock_pin connect $output
    puts "$name/clk from [$feed getName]"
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
