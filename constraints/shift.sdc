set core_period 10000
set fe_period 10000
set port_driver BUFx4_ASAP7_75t_R
source constraints/clocks.sdc

# MODE
# Scan shift: every flop takes its scan input and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/interface.sdc
