# The 1 GHz speed grade: constraints/func.sdc with core_clk at 1.000 ns.
set core_period 1000
set fe_period 1250
set port_driver BUFx4_ASAP7_75t_R
source constraints/clocks.sdc

# MODE
# Functional mode: the scan muxes and the clock-gate test enables are held off.
set_case_analysis 0 [get_ports scan_en]

source constraints/interface.sdc
