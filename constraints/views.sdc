set core_period 1111
set fe_period 1250
set port_driver ""
source constraints/clocks.sdc
source constraints/interface.sdc
