set input_db $::env(FLOW_BUILD)/route.odb
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set_propagated_clock [all_clocks]

# LAYOUT
# Written ahead of extraction, which drops the router's patches.
write_def $build_dir/final.def

# NETLIST
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners take the same
# parasitics; each gets a file of its own for the hand-off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $build_dir/final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# REPORTS
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
