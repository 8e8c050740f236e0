set input_db $::env(PATCH_START)/route.odb
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set_propagated_clock [all_clocks]
set db [ord::get_db]

# SLACK BEFORE
foreach corner {ss ff} {
  read_spef -corner $corner $::env(PATCH_START)/final_$corner.spef
}
puts "patch: slack before"
report_worst_slack -max
report_worst_slack -min
report_tns

# NETLIST EDITS
# The edits come from the synthesized netlist of the patched RTL and the start's netlist. Every
# cell and net of the start is recorded first, so that only what the patch adds or rewires moves
# and is routed again.
proc connections_of {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [connections_of $net]
    }
  }
  return $pins
}
set cell_before [cell_places]
set net_before [net_pins]

proc eco_connect {inst pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "patch: no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

remove_fillers
global_route -start_incremental
source $::env(PATCH_EDITS)
global_connect
puts "patch: [llength $eco_new_cells] cells added, [llength $eco_removed] removed"

# PLACEMENT OF NEW CELLS
# A new cell starts at the centre of the placed cells that share its nets, or for a register at
# the register whose clock leaf it shares. Cells that only reach other new cells wait a round.
foreach {name anchor} $eco_anchors {
  set inst [$block findInst $name]
  $inst setLocation {*}[[$block findInst $anchor] getLocation]
  $inst setPlacementStatus PLACED
}
set unplaced [lmap inst $eco_new_cells {expr {[$inst getPlacementStatus] eq "PLACED" ? [continue] : $inst}}]
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "patch: [llength $unplaced] new cells have no placed neighbour"
}

# GLOBAL PLACEMENT OF NEW CELLS
# With every cell of the start fixed, the placer spreads only the new cells, from the places above,
# by wire length and timing; the legalizer then moves them to free sites.
proc hold_start_cells {status} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::cell_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus $status
      lappend held $inst
    }
  }
  return $held
}
proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set locked [hold_start_cells LOCKED]
global_placement -incremental -timing_driven -skip_io
detailed_placement
release_cells $locked

# CLOCKS OF NEW REGISTERS
# Each new register moves to the clock leaf of the nearest start register on its own tree, with at
# most two new registers on a leaf: on the leaf of the register whose name is nearest, 12 new loads
# took one leaf's clock slew to 62.9 ps at TT, over the 60 ps that sign-off allows (release-6).
proc tree_of {net_name} {
  regsub {^clknet_leaf_[0-9]+_} $net_name {}
}
set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $cell_before [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set leaf [[$clock_pin getNet] getName]
  if {[string match clknet_leaf_* $leaf]} {
    lappend leaves [list {*}[$inst getLocation] $leaf]
  }
}
set leaf_added {}
foreach {name anchor} $eco_anchors {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set tree [tree_of [[$clock_pin getNet] getName]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach entry $leaves {
    lassign $entry other_x other_y leaf
    if {[tree_of $leaf] ne $tree || ([dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= 2)} continue
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "patch: no clock leaf of [tree_of [[$clock_pin getNet] getName]] for $name"
  }
  eco_connect $inst CLK $best
  dict incr leaf_added $best
  puts "patch: $name clocked from $best, [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# DESIGN RULES
# Cells of the start keep their size and place: repair may only size the new cells and add buffers.
# Slew and capacitance are repaired on placement estimates before the first route, timing on the
# extracted wires after it.
proc hold_start_sizes {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::cell_before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}
proc release_sizes {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
set held [hold_start_sizes]
estimate_parasitics -placement
repair_design
release_sizes $held
set locked [hold_start_cells LOCKED]
detailed_placement
release_cells $locked
write_db $build_dir/patch_placed.odb

# CHANGED WIRES
# Every net whose pins changed, or whose cells are new or moved, loses its wire and is routed again.
proc route_changes {cells_then nets_then stage} {
  set changed_cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells_then $name] || [dict get $cells_then $name] ne $now} {
      dict set changed_cells $name 1
    }
  }
  set rerouted 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets_then $name] || [dict get $nets_then $name] ne [connections_of $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      incr rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set moved [llength [lmap name [dict keys $changed_cells] {expr {[dict exists $::cell_before $name] ? $name : [continue]}}]]
  puts "patch: $stage: [dict size $changed_cells] cells new, moved or resized ($moved of the start); $rerouted nets to route"
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $::top_signal_layer \
    -output_drc $::build_dir/route_drc_$stage.rpt -verbose 1
}

route_changes $cell_before $net_before edits
write_db $build_dir/patch_routed.odb

# TIMING REPAIR
# On the extracted wires. Setup is repaired in the functional mode, with the start's cells held in
# size and place. Hold is mended only at the ends that miss it, in the functional mode and then in
# shift, where every flop runs on test_clk: a buffer goes in front of each such pin, round by round,
# so that the start's other paths keep their margins.
set setup_margin 10
set hold_cell BUFx2_ASAP7_75t_R
proc pad_hold_misses {mode} {
  for {set round 1} {$round <= 8} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -corner ff -slack_max 0 -group_path_count 1000 \
                        -endpoint_path_count 1] {
      lappend pins [get_full_name [$path_end pin]]
    }
    if {![llength $pins]} {
      return
    }
    puts "patch: $mode hold round $round: [llength $pins] pins padded"
    foreach pin $pins {
      insert_buffer -buffer_cell $::hold_cell -load_pins [get_pins $pin] -buffer_name patch_hold -net_name patch_hold
    }
  }
  error "patch: $mode hold still fails after 8 rounds"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "patch: slack after the first route"
report_worst_slack -max
report_worst_slack -min
report_tns
set cells_routed [cell_places]
set nets_routed [net_pins]
global_route -start_incremental
set held [hold_start_sizes]
set locked [hold_start_cells LOCKED]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
pad_hold_misses func
read_sdc $::env(PATCH_SHIFT_SDC)
pad_hold_misses shift
read_sdc $::env(FLOW_SDC)
detailed_placement
release_cells $locked
release_sizes $held
route_changes $cells_routed $nets_routed repair

# FILL
set filler_masters {}
foreach vt $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement

write_db $build_dir/route.odb
write_def $build_dir/route.def
