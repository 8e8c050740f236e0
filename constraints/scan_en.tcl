# SCAN ENABLE
# Sourced after shift.sdc. scan_en is freed so that its paths from the port are timed against
# test_clk, while the select latch outputs keep their case analysis from shift.sdc, so every clock
# mux still passes test_clk. The shift budget already gives scan_en 4.5 ns at most and 0 ns at
# least after test_clk's mean arrival at the registers.
unset_case_analysis [get_ports scan_en]
