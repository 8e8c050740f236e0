set constraint_mode shift

# MODE
# Test mode with scan_en high: every clock mux passes test_clk, and the PLL clocks reach only the
# OCCs' own counters.
set_case_analysis 1 [get_ports test_mode]

# scan_en is held high for the whole shift, so the scan flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]

# The OCC select latches hold scan_en, which is static during shift. The timer does not carry a
# constant through a latch, so the select is set at the latch output as well.
set_case_analysis 1 [get_pins -of_objects [get_cells *u_select_latch] -filter "direction == output"]

source [file join [file dirname [info script]] clocks_interfaces.tcl]

# OCC ENABLES
# The enables reach only the OCC burst counters, which run on the PLL clocks even in shift. The
# tester holds them steady through the shift, so the path is bounded by one test_clk period, the
# 4.5 ns outside budget included, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {occ_core_en occ_sample_en}] 10000
set_false_path -hold -from [get_ports {occ_core_en occ_sample_en}]
