# OCC SELECT TO MUX
# Sourced after shift.sdc and scan_en.tcl, by the scan_en check alone. The select latch outputs are
# freed, so that a change of scan_en, through each OCC's select latch and its AND, reaches the select
# pins of the OCC's clock mux: B2, and A2 through the inverter. Each gets a data check against
# test_clk at the mux's B1. The select must settle before test_clk's next rise there (setup), and
# must not change before test_clk's fall there (hold), the fall that opened the latch: otherwise the
# mux switches while test_clk is high at its input and cuts a pulse short.
#
# set_data_check pairs the select's change with the test_clk rise of the same cycle, a zero-cycle
# check. The setup multicycle of 1 moves the setup check to the next rise, the one that the select
# must precede. That would move the hold check to the fall a period before the one that opened the
# latch; the hold multicycle of -1 puts it back on that fall. This is the relation that the
# OCC simulation shows with the routed layout's SS delays: a scan_en fall whose select reaches the
# mux after test_clk has risen there cuts the pulse short, and one that reaches it before does not.
unset_case_analysis [get_pins -of_objects [get_cells *u_select_latch] -filter "direction == output"]
foreach latch [get_cells *u_select_latch] {
  set occ [regsub {\.u_select_latch$} [get_full_name $latch] {}]
  set clock_pin [get_pins $occ.u_mux.u_mux/B1]
  foreach select [get_pins [list $occ.u_mux.u_mux/B2 $occ.u_mux.u_mux/A2]] {
    set_data_check -rise_from $clock_pin -to $select -setup 0
    set_data_check -fall_from $clock_pin -to $select -hold 0
    set_multicycle_path -setup 1 -to $select
    set_multicycle_path -hold -1 -to $select
  }
}
