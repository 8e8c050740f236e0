set constraint_mode capture

# MODE
# Test mode with scan_en low: each OCC passes its own gated PLL pulses, so both functional periods
# are timed, and the ring mux passes test_clk.
set_case_analysis 1 [get_ports test_mode]

# scan_en is held low for the whole capture, so the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# The OCC select latches hold scan_en, which is static during capture. The timer does not carry a
# constant through a latch, so the select is set at the latch output as well.
set_case_analysis 0 [get_pins -of_objects [get_cells *u_select_latch] -filter "direction == output"]

source [file join [file dirname [info script]] clocks_interfaces.tcl]

# CROSSINGS
# Core, sample and test clocks are asynchronous, and the ring registers run on test_clk here. The
# crossings are those of functional operation, bounded in the same way by the shorter period.

# Core to sample: FIFO write pointer and words, rate hand-over to the sample copy.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk] 888.89
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# Sample to core: FIFO read pointer, rate acknowledge and reload request.
set_max_delay -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk] 888.89
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Core to ring registers: status bits, apply acknowledge and refusal, IFFT_CYCLES snapshot.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks test_clk] 888.89
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks test_clk]

# Ring registers to core: apply, snapshot, run and clear requests, and the staged settings.
set_max_delay -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks core_clk] 888.89
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks core_clk]

# Sample to ring registers: sample status bits and the rate acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks test_clk] 2034.51
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks test_clk]

# Ring registers to sample: run and clear.
set_max_delay -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks sample_clk] 2034.51
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks sample_clk]

# OCC ENABLES
# The tester sets occ_core_en and occ_sample_en at least one test_clk period before scan_en falls
# and holds them through the burst, so the path into the PLL-clocked burst counter is bounded by
# that period, the 4.5 ns outside budget included, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {occ_core_en occ_sample_en}] 10000
set_false_path -hold -from [get_ports {occ_core_en occ_sample_en}]

# SCAN PORTS
# The scan-data pins are not selected in capture, so scan_in's setup into the PLL-clocked flops is
# bounded by one test_clk period, the 4.5 ns outside budget included; its hold check stays, because
# the same wires carry the shift data.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 10000

# The chains' last flops run on the PLL clocks in capture, and the tester reads scan_out only in
# shift, so the path to scan_out is bounded by one test_clk period and has no hold check.
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 10000
set_false_path -hold -to [get_ports scan_out*]

# RESETS
# test_mode routes each reset input past its synchronizer to every register of its domain. The
# tester sets the resets in shift and holds them through each capture, as it does the OCC enables,
# so each is bounded by one test_clk period, the 4.5 ns outside budget included, and has no hold
# check.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n ring_rst_n}] 10000
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n ring_rst_n}]
