create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fe_clk -period 1250 [get_ports fe_clk]
set_input_transition 20 [get_ports {core_clk fe_clk}]
set_case_analysis 0 [get_ports scan_en]
