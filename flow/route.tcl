set input_db $::env(FLOW_BUILD)/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set_propagated_clock [all_clocks]

# LAYER ADJUSTMENTS
# M2 carries most pin access and the SRAM channels, so it keeps the most room.
set layer_adjustments {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.20 M7 0.15}
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt \
  -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL ROUTES
set setup_margin 45
set hold_margin 20
global_route -start_incremental
# As in the clock-tree stage, the nets behind the constant test controls are repaired with the
# case analysis lifted: on routed wires ~test_mode still reached 513 ps at the OCC gates (route-5).
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build_dir/antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

write_db $build_dir/global_route.odb

# DETAILED ROUTE
# Signals stay on M1 to M7. M8 and M9 hold only the supply mesh.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_signal_layer \
  -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/antenna.rpt

# FILL
# Each flavour has its own implant layer, so each needs fillers of its own.
set filler_masters {}
foreach vt $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement

report_design_area
write_db $build_dir/route.odb
write_def $build_dir/route.def
