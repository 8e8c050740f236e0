# Shift as in constraints/shift.sdc, with scan_en's latest arrival 9.9 ns after the test_clk rise,
# past the next rise less the setup uncertainty, and its earliest at the rise itself, ahead of the
# clock's own path through the mux.
set constraint_mode shift
create_clock -name core_clk -period 888.89 [get_ports pll_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells *u_select_latch] -filter "direction == output"]
set_input_delay -clock test_clk -max 9900 [get_ports scan_en]
set_input_delay -clock test_clk -min 0 [get_ports scan_en]
set_input_delay -clock test_clk 0 [get_ports {scan_in d}]
