set constraint_mode func

# MODE
# Functional operation holds test_mode low: each OCC passes its PLL clock through the open gate,
# and the ring mux passes ring_clk. test_clk then reaches only the OCC select latches.
set_case_analysis 0 [get_ports test_mode]

# Functional operation holds scan_en low, so the scan paths that it enables are not timed here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] clocks_interfaces.tcl]

# CROSSINGS
# Core, sample and ring clocks are asynchronous. Every crossing enters a two-flop synchronizer or is
# a word held stable under a synchronized handshake, so it is bounded by the shorter period of the
# two clocks, which keeps the bits of a Gray pointer or a held word within one cycle of each other.

# Core to sample: FIFO write pointer and words, rate hand-over to the sample copy.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk] 888.89
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# Sample to core: FIFO read pointer, rate acknowledge and reload request.
set_max_delay -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk] 888.89
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]

# Core to ring: status bits, apply acknowledge and refusal, IFFT_CYCLES snapshot.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 888.89
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Ring to core: apply, snapshot, run and clear requests, and the staged settings that an apply loads.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 888.89
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Sample to ring: sample status bits and the rate acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks ring_clk] 2034.51
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks ring_clk]

# Ring to sample: run and clear.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks sample_clk] 2034.51
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks sample_clk]

# SCAN INPUTS
# scan_in reaches only the scan-data pins, which functional operation never selects. Its setup into
# the PLL-clocked flops is bounded by one test_clk period, the 4.5 ns outside budget included. Its
# hold check stays, because the same wires carry the shift data into the chains.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 10000

# RESETS
# Each reset input is asynchronous and reaches only the first stage of its domain's reset
# synchronizer, so it is bounded by one period of that domain and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 888.89
set_false_path -hold -from [get_ports core_rst_n]

# Sample reset, as the core reset above.
set_max_delay -ignore_clock_latency -from [get_ports sample_rst_n] 2034.51
set_false_path -hold -from [get_ports sample_rst_n]

# Ring reset, as the core reset above.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000
set_false_path -hold -from [get_ports ring_rst_n]
