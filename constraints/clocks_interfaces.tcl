# CLOCKS
create_clock -name core_clk -period 888.89 [get_ports core_clk]
create_clock -name sample_clk -period 2034.51 [get_ports sample_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]

set_clock_uncertainty -setup 26.67 [get_clocks core_clk]
set_clock_uncertainty -setup 61.04 [get_clocks sample_clk]
set_clock_uncertainty -setup 300 [get_clocks {ring_clk test_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk sample_clk ring_clk test_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 70 [get_ports {tx0_data* tx0_valid tx1_data* tx1_valid}]
set_load 10 [get_ports {ring_out_data* ring_out_valid scan_out*}]

# PORT BUDGETS
# Each budget counts from the mean arrival of its clock at the registers once the tree is built.
source /opt/signoff/sdc.tcl

proc set_port_budget {clock direction ports budget} {
  set outside [at_mean_arrival $clock]
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

set axis_inputs [get_ports {re_tdata* re_tvalid re_tlast desc_tdata* desc_tvalid desc_tlast}]
set axis_outputs [get_ports {re_tready desc_tready}]
set sample_outputs [get_ports {tx0_data* tx0_valid tx1_data* tx1_valid}]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set test_inputs [get_ports {scan_in* scan_en test_mode occ_core_en occ_sample_en}]
set test_outputs [get_ports scan_out*]
set reset_inputs [get_ports {core_rst_n sample_rst_n}]
set ring_reset_input [get_ports ring_rst_n]

switch $constraint_mode {
  func {
    set_port_budget core_clk input $axis_inputs 320
    set_port_budget core_clk output $axis_outputs 360
    set_port_budget sample_clk output $sample_outputs 1000
    set_port_budget ring_clk input $ring_inputs 5000
    set_port_budget ring_clk output $ring_outputs 5000

    # The scan inputs reach only scan-data pins, which functional operation never selects. They
    # keep the tester's budget so that every input has a delay.
    set_port_budget test_clk input [get_ports scan_in*] 4500
  }
  capture {
    # The ring registers and the test controls run on test_clk in capture.
    set_port_budget core_clk input $axis_inputs 320
    set_port_budget core_clk output $axis_outputs 360
    set_port_budget sample_clk output $sample_outputs 1000
    set_port_budget test_clk input $ring_inputs 5000
    set_port_budget test_clk output $ring_outputs 5000
    set_port_budget test_clk input $test_inputs 4500
    set_port_budget test_clk output $test_outputs 4500
  }
  shift {
    # Every register shifts on test_clk, and the tester times every port to it: the ring ports,
    # ring_rst_n among them, at 5 ns and the others at 4.5 ns.
    set_port_budget test_clk input [concat $ring_inputs $ring_reset_input] 5000
    set_port_budget test_clk output $ring_outputs 5000
    set_port_budget test_clk input [concat $axis_inputs $test_inputs $reset_inputs] 4500
    set_port_budget test_clk output [concat $axis_outputs $sample_outputs $test_outputs] 4500
  }
}
