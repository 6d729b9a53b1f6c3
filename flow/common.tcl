# LIBRARIES
proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach macro $::macro_masters { read_lef $::lef_dir/$macro.lef }
}

# Reads the Liberty of every flavour for the named corners; with two corners each gets its own scene.
proc read_timing {corners} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set tag [dict get $::corner_tags $corner]
        set files {}
        foreach vt {LVT RVT SLVT} {
            lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            foreach group {AO OA SIMPLE} {
                lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
            }
        }
        foreach macro $::macro_masters { lappend files $::lib_dir/$macro.lib }
        foreach file $files {
            if {[llength $corners] > 1} { read_liberty -corner $corner $file } else { read_liberty $file }
        }
    }
}

proc setup_parasitics {} {
    source $::platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layers {M5 M6}
}

# Opens the previous stage's database with timing at the named corners. Once the tree is built, the
# port budgets follow its mean arrival and the clocks are propagated.
proc open_stage {stage corners {tree_built 0}} {
    read_physical
    read_timing $corners
    read_db $::results/$stage.odb
    set ::clock_tree_built $tree_built
    read_sdc $::flow_sdc
    if {$tree_built} { set_propagated_clock [all_clocks] }
    setup_parasitics
    set_dont_use $::dont_use_cells
    set_thread_count $::threads
}

proc save_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
}

# Sign-off times each port from the mean arrival of its own corner, where the fast corner's lower RC
# spreads the leaves, so the input ports' hold is repaired with a margin of its own. This lowers only the
# flow's minimum input delays; the mode files keep theirs.
proc tighten_port_hold {margin} {
    set core_inputs {core_rst_n out_ready}
    for {set chain 0} {$chain < $::scan_core_chains} {incr chain} { lappend core_inputs "scan_in\[$chain\]" }
    set fe_inputs [list in_valid in_hdr {in_data[*]} "scan_in\[$::scan_fe_chain\]"]
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$margin}] [get_ports $core_inputs]
    set_input_delay {*}[at_mean_arrival fe_clk] -min [expr {-$margin}] [get_ports $fe_inputs]
}

# REPORTS
proc report_stage {stage} {
    set file $::results/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file

    # Placed cells leave out taps and fill; flavours count by the library suffix.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL $name]} { incr slvt }
    }
    set line [format "%-18s wns %7.1f tns %9.1f hold %7.1f cells %6d area %8.1f slvt %4.1f%%" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
        $cells $area [expr {100.0 * $slvt / $cells}]]
    puts $line
    set log [open $::results/stage_summary.txt a]
    puts $log $line
    close $log
}
