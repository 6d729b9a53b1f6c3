# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]

# FRONT-END CLOCK
create_clock -name fe_clk -period $fe_period [get_ports fe_clk]

# MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 160 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the derate of the cells: every SRAM of the level,
# the released levels' three and the wide derivative's 256x128.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# CLOCK CROSSINGS
# The FIFO pointers are Gray coded, so the skew between their bits must stay under one period of the faster
# clock (core_clk) for the receiving synchronizer to see at most one bit change. The reset request and
# acknowledge share the bound. Tree latency is left out because both trees start at unrelated ports.
set_max_delay -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk] $core_period

# The two clocks have no phase relation, so a hold check between them means nothing. The synchronizers
# take that risk instead.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
