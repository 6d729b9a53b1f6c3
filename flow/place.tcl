source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl

open_stage 1_floorplan ss

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
stitch_scan_chains

# PORT BUFFERS
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
