source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl

open_stage 1_floorplan ss

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
stitch_scan_chains

# SPARE CELLS
place_spare_cells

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

# CHECKS
# The scan inputs of the flops stay open until the stitch, so the endpoints are checked only here.
# check_setup returns 0 when it finds any.
if {![check_setup -verbose -unconstrained_endpoints]} { error "unconstrained endpoints, see above" }

# Supply pins and grid
set block [ord::get_db_block]
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supply] > 0} {
    error "[llength $open_supply] supply pins on no net, such as [lrange $open_supply 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
write_verilog $results/2_place.v
