source flow/settings.tcl
source flow/common.tcl
source tools/layout_options.tcl

# SETTINGS
set base $::env(BASE_RESULTS)
set flight_sdc constraints/flight.sdc
set flight_hold_margin 5        ;# ps over the flight stepping's 10 ps hold uncertainty
set flight_slew_margin 10       ;# percent under the 120 ps data limit
set change_budget 3.0           ;# percent of the base's placed cells, added or resized

# Standard cells by name, without macros, taps, fill and decap, as the stage reports count them.
proc placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
        dict set cells [$inst getName] $name
    }
    return $cells
}

# BASE DATABASE
read_physical
read_timing $corner_names
read_db $base/5_final.odb
set ::clock_tree_built 1
read_sdc $flight_sdc
set_propagated_clock [all_clocks]
setup_parasitics
read_spef $base/5_final.spef
set_dont_use $dont_use_cells
set_thread_count $threads
set block [ord::get_db_block]
set base_cells [placed_cells]
report_stage 5_base

# FREEZE
# Every cell of the base keeps its place through legalization. Registers, clock gates, clock buffers and
# macros also keep their masters, so that the tree and its sinks stay as they were signed off.
remove_fillers
set base_status {}
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { [$driver getInst] setDoNotTouch 1 }
}

# REPAIR
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
repair_design -slew_margin $flight_slew_margin -cap_margin $cap_margin
tighten_port_hold $port_hold_margin
repair_timing -hold -hold_margin $flight_hold_margin {*}$eco_hold_options
read_sdc $flight_sdc

# LEGALIZE
# Only new and resized cells are placed, and the base cells take back their own status afterwards.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_status $name] && (![dict exists $base_cells $name] ||
        [dict get $base_cells $name] eq [[$inst getMaster] getName])} continue
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_status $name]} continue
    lassign [dict get $base_status $name] status dont_touch
    $inst setPlacementStatus $status
    $inst setDoNotTouch $dont_touch
}
check_placement

# ROUTE
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/5_flight.drc.rpt
check_antennas -report_file $results/5_flight.antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_flight

# BUDGET
set flight_cells [placed_cells]
set added 0
set resized 0
set removed 0
dict for {name master} $flight_cells {
    if {![dict exists $base_cells $name]} {
        incr added
    } elseif {[dict get $base_cells $name] ne $master} {
        incr resized
    }
}
dict for {name master} $base_cells {
    if {![dict exists $flight_cells $name]} { incr removed }
}
set limit [expr {int($change_budget / 100.0 * [dict size $base_cells])}]
set line [format "flight ECO: %d cells added, %d resized, %d removed of %d; %d added or resized (%.2f%%), budget %d (%.1f%%)" \
    $added $resized $removed [dict size $base_cells] [expr {$added + $resized}] \
    [expr {100.0 * ($added + $resized) / [dict size $base_cells]}] $limit $change_budget]
puts $line
set log [open $results/stage_summary.txt a]
puts $log $line
close $log
if {$added + $resized > $limit} { error "the ECO changed [expr {$added + $resized}] cells, over its budget of $limit" }

# HAND-OFF
write_spef $results/5_final.spef
write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog $results/5_final.v
write_verilog -include_pwr_gnd $results/5_final.pg.v
