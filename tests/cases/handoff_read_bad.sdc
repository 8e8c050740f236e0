# A bad hand-off SDC for clock_report_bad.v: it names a port, enable_n, that the netlist lacks, and its
# budgets leave out the clock arrival at u_far that handoff_read_bad_committed.sdc counts them from.
create_clock -name core_clk -period 888.89 [get_ports core_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock core_clk -max 320 [get_ports {d enable_n}]
set_input_delay -clock core_clk -min 0 [get_ports {d enable_n}]
set_output_delay -clock core_clk -max 360 [get_ports {q_near q_far}]
set_output_delay -clock core_clk -min 0 [get_ports {q_near q_far}]
