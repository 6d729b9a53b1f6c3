# The 1 GHz speed grade: constraints/flow.sdc with core_clk at 1.000 ns.
set core_period 1000
set fe_period 1250
set port_driver BUFx4_ASAP7_75t_R
source constraints/clocks.sdc
source constraints/interface.sdc
