source flow/settings.tcl
source flow/common.tcl

# PATCHED LAYOUT
set eco_sdc $::env(ECO_SDC)
read_physical
read_timing $corner_names
read_def $results/eco_routed.def
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
setup_parasitics
set_thread_count $threads

# CHECKS
check_placement
check_antennas -report_file $results/5_header.antenna.rpt

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_final.spef
report_stage 5_header

# The change must meet the stepping's slew limit by itself, since no cell may be added or resized.
# Sign-off judges it; the count is printed here.
set slew_violations [sta::max_slew_violation_count]
puts "slew: $slew_violations pins over the limit"
if {$slew_violations > 0} { report_check_types -max_slew -violators }

# HAND-OFF
write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog $results/5_final.v
write_verilog -include_pwr_gnd $results/5_final.pg.v
