# The functional core clock, with the input and output budgets of a port that meets a register.
create_clock -name core_clk -period 888.89 [get_ports clk]
set_input_delay -clock core_clk 200 [get_ports {addr[*] d}]
set_output_delay -clock core_clk 200 [get_ports {q q_reg}]
