set input_db $::env(FLOW_BUILD)/route.odb
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set_propagated_clock [all_clocks]
set eco_dir $::env(ECO_BUILD)
file mkdir $eco_dir

# PARASITICS
# Sign-off's own extraction when a run has left it, else the flow's.
foreach corner {ss ff} {
  set spef $build_dir/final_$corner.spef
  foreach name [list [string toupper $corner] $corner] {
    if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/$name.spef]} {
      set spef $::env(ECO_SPEF_DIR)/$name.spef
      break
    }
  }
  puts "eco: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SNAPSHOT
proc net_connections {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set cell_before {}
foreach inst [$block getInsts] {
  dict set cell_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set net_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_connections $net]
  }
}

# REPAIR
set setup_margin 0
set hold_margin 20
remove_fillers
global_route -start_incremental
# The nets behind the constant test controls are repaired with the case analysis lifted, as in the
# clock-tree and routing stages; the constraints are read again afterwards for the mode's values.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
read_sdc $::env(FLOW_SDC)
repair_timing -setup -setup_margin $setup_margin
# A hold buffer placed on an output port's net drives the board's load, which repair_timing does not
# hold to the slew limit, so those nets are left alone and the buffers go ahead of the output buffers.
# The slew is repaired after the hold repair all the same, and hold once more after that.
set output_nets [get_nets [lmap port [all_outputs] {get_full_name $port}]]
set_dont_touch $output_nets
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $output_nets

# LEGALIZE
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cell_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED WIRES
# Every net whose pins changed, or whose cells moved or changed size, loses
# its wire and is routed again.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cell_before $name] || [dict get $cell_before $name] ne $now} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_connections $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed_cells] cells new, moved or resized; $rerouted wires removed"
global_route -end_incremental

# ROUTE AND FILL
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_signal_layer \
  -output_drc $eco_dir/route_drc.rpt -verbose 1
set filler_masters {}
foreach vt $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement

write_db $eco_dir/route.odb
write_def $eco_dir/route.def
