source flow/settings.tcl
source flow/common.tcl

open_stage 4_route $corner_names 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_final.spef
report_stage 5_final

# HAND-OFF
write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog $results/5_final.v
write_verilog -include_pwr_gnd $results/5_final.pg.v
