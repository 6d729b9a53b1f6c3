# BASE MODE
# The caller names the ground stepping's file for the mode (func.sdc or shift.sdc at sign-off). The ECO
# takes the flow's file, whose scan_en is free, so that shift and functional hold paths are repaired together.
if {![info exists flight_base_sdc]} { set flight_base_sdc constraints/flow.sdc }
source $flight_base_sdc

# FLIGHT MARGINS
# The flight stepping takes 10 ps of hold uncertainty at every corner and 120 ps on data edges from the
# radiation and aging review. Setup uncertainty and the 80 ps limit on clock paths stay as the base sets them.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
