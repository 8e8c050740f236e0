# The committed side of the hand-off read check's bad case, on clock_report_bad.v: each port budget
# counts from core_clk's arrival at u_far, the register at the end of the 24-buffer chain.
create_clock -name core_clk -period 888.89 [get_ports core_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock core_clk -reference_pin [get_pins u_far/CLK] -max 320 [get_ports {d enable}]
set_input_delay -clock core_clk -reference_pin [get_pins u_far/CLK] -min 0 [get_ports {d enable}]
set_output_delay -clock core_clk -reference_pin [get_pins u_far/CLK] -max 360 [get_ports {q_near q_far}]
set_output_delay -clock core_clk -reference_pin [get_pins u_far/CLK] -min 0 [get_ports {q_near q_far}]
