lassign $argv top netlist reports threads sdc
set sources [lrange $argv 5 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The SS corner for all three flavours; LVT comes first because it gives the flops and clock gates.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
# The SRAM views: the released levels' three macros, or the list in SRAM_MACROS (the wide derivative's).
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_64x28}
if {[info exists ::env(SRAM_MACROS)] && $::env(SRAM_MACROS) ne ""} {
    set macros $::env(SRAM_MACROS)
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# CELLS
# Only DFFHQNx1..3 in LVT may hold a register, because each has the scan twin SDFHx1..3 that the floorplan
# swaps in. The platform's weak xp cells stay out for routability.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# DESIGN
read_rtl -top $top {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $sdc

# BUILD
# The inner stages guide the equivalence check of the placed netlist and leave the netlist as it is.
synthesize -effort high -stages $reports/stages
report_results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
