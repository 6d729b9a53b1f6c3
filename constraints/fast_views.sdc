# The 1 GHz speed grade: constraints/views.sdc with core_clk at 1.000 ns.
set core_period 1000
set fe_period 1250
set port_driver ""
source constraints/clocks.sdc
source constraints/interface.sdc
