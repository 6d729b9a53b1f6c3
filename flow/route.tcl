source flow/settings.tcl
source flow/common.tcl

open_stage 3_cts $corner_names 1

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $results/4_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 4_groute

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
tighten_port_hold $port_hold_margin
repair_timing -hold -hold_margin $hold_margin
read_sdc $flow_sdc
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 4_groute_repaired

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/4_route.drc.rpt
check_antennas -report_file $results/4_route.antenna.rpt

save_stage 4_route
