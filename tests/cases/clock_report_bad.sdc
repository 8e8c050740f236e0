create_clock -name core_clk -period 888.89 [get_ports core_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_case_analysis 0 [get_ports test_mode]
