# PORT ELECTRICAL
# Abstract views leave the driver out, because the timing model would count it into every arc.
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# WEST: INGRESS ON FE_CLK
set fe_outside [at_mean_arrival fe_clk]
set_input_delay {*}$fe_outside -max 560 [get_ports {in_valid in_hdr in_data[*]}]
set_input_delay {*}$fe_outside -min 0 [get_ports {in_valid in_hdr in_data[*]}]
set_output_delay {*}$fe_outside -max 560 [get_ports in_ready]
set_output_delay {*}$fe_outside -min 0 [get_ports in_ready]

# NORTH: RESET ON CORE_CLK
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 550 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# EAST: EGRESS ON CORE_CLK
set_input_delay {*}$core_outside -max 555 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 555 [get_ports {out_valid out_last out_status out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_last out_status out_data[*]}]

# SOUTH: SCAN
# The tester drives and samples the scan ports with 30% of the mode's core period on each side, so a
# 100 MHz shift leaves 4 ns inside the block for the pin-to-chain wires and the enable tree.
# Chains 0 to 14 shift on core_clk, chain 15 on fe_clk, and scan_en reaches gates and flops of both.
set scan_budget [expr {0.3 * $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fe_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fe_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fe_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fe_outside -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fe_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fe_outside -min 0 -add_delay [get_ports scan_en]
