set core_period 1111
set fe_period 1250
set port_driver BUFx4_ASAP7_75t_R
source constraints/clocks.sdc
source constraints/interface.sdc
