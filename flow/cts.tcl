set input_db $::env(FLOW_BUILD)/placed.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Follows a clock from its port, through buffers and the OCC's gate, to the
# net behind its mux. Returns the gate (or {}), the mux and that net.
proc clock_root {port_name} {
  set queue [list [[$::block findBTerm $port_name] getNet]]
  set gate {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master_name] && $pin eq "CLK"} {
        set gate $inst
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match AO22* $master_name] && $pin in {A1 B1}} {
        return [list $gate $inst [[$inst findITerm Y] getNet]]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  error "cts: no clock mux behind $port_name"
}

# Swaps an instance to the same cell in another flavour.
proc swap_flavor {inst flavor} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$flavor" twin
  if {$twin ne $name} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
}

# Mean location of the cells that a net clocks, through buffers.
proc sink_centroid {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
      incr count
    }
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# CLOCK ROOTS
# Each OCC's gate and mux, and the ring mux, open their trees. They take SLVT
# because their delay counts in the 350 ps insertion budget, and they move to
# the centroid of their sinks, since the placer pulls them to the clock port
# at the die edge. A centroid inside the keep-out moves past its east side,
# where the plan puts the core OCC. The OCC's own flops on the port's net go
# along with the gate.
set root_nets {}
foreach port {core_clk sample_clk ring_clk} {
  lassign [clock_root $port] gate mux net
  lassign [sink_centroid $net] x y
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set x [expr {[$box xMax] + round(2.0 * $dbu)}]
    }
  }
  foreach inst [concat $gate $mux] {
    swap_flavor $inst SL
    set_dont_touch [get_cells [$inst getName]]
  }
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    [$iterm getInst] setLocation $x $y
  }
  $mux setLocation $x $y
  lappend root_nets [$net getName]
  puts [format "cts: %s root %s behind %s at %.1f %.1f" $port [$net getName] \
    [lmap inst [concat $gate $mux] {$inst getName}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# PORT BUFFERS
# The clock ports now reach across the die to the OCCs, and test_clk to the
# three muxes, so each gets a strong buffer at its pin.
set port_buffer BUFx12_ASAP7_75t_SL
foreach port {core_clk sample_clk ring_clk test_clk} {
  set location [lmap value [[[$block findBTerm $port] getBBox] ll] {expr {$value / double($dbu)}}]
  insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $port] getNet] getName] \
    -location $location -buffer_name clkbuf_port_$port -net_name clknet_port_$port
}
detailed_placement

# SRAM CLOCKS
# The tree builder puts macros on a tree of their own, which left SRAMs 150 ps
# early against their flops. Their clock pins come off the net now and go on
# the register tree below, each on the tree that it came from.
proc sram_root {net_name} {
  set net [$::block findNet $net_name]
  while {[$net getName] ni $::root_nets} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      error "cts: $net_name is on no clock root"
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}
set sram_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  dict set sram_roots [$inst getName] [sram_root [[$iterm getNet] getName]]
  $iterm disconnect
}

# TREE
# The platform prices clock wires at 51 ohm/um, while the trunks go on M5 at
# 19. SLVT buffers take about 30 ps off the 230 ps that the tree has below
# the OCC, and a leaf slew of 50 ps at SS saves a level while staying under
# the 60 ps that sign-off allows at TT.
set_wire_rc -clock -layer M5
set root_buffer BUFx24_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set max_skew 40
set max_slew 50
clock_tree_synthesis -clk_nets $root_nets -root_buf $root_buffer -buf_list $tree_buffers \
  -max_skew $max_skew -max_slew $max_slew
set_propagated_clock [all_clocks]

# The nets from the clock ports to the OCCs, and test_clk to the three muxes,
# are left out of the trees and cross the die.
repair_clock_nets
report_cts

# CLOCK PINS AHEAD OF THE TREES
# The OCC select latches (on test_clk) and the OCC counters (on the ungated PLL clocks) sit on
# the long nets from the clock ports, outside every tree, and their clock pins reached 127 ps of
# slew at TT against the 60 ps allowed. Each group of such pins gets a buffer of its own beside it.
set local_clock_buffer BUFx4_ASAP7_75t_SL
set local_index 0
foreach port {core_clk sample_clk ring_clk test_clk} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        regexp {^[^.]+} [$inst getName] group
        dict lappend groups $group $inst
      }
    }
    dict for {group insts} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
      }
      set count [llength $insts]
      set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
      insert_buffer -buffer_cell $local_clock_buffer -load_pins [lmap inst $insts {string cat [$inst getName] /CLK}] \
        -location $location -buffer_name clkbuf_local_$local_index -net_name clknet_local_$local_index
      puts "cts: $count clock pins of $group on $port behind clkbuf_local_$local_index"
      incr local_index
    }
  }
}

# CONSTANT CONTROLS
# test_mode and scan_en are constants under every mode's case analysis, so repair leaves the nets
# behind them alone, and the OCC moves above stretched some of them (the gates' SE pins reached
# 480 ps of slew at SS). Their slew is repaired with the case analysis lifted for the moment.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, so that it sits one level below the same
# branch as the flops around it.
set sram_clock_buffer BUFx12_ASAP7_75t_SL
set leaf_drivers {}
foreach name $root_nets {
  set queue [list [$block findNet $name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      set leaf 1
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$load getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {$leaf} {
        dict lappend leaf_drivers $name $inst
      } else {
        lappend queue $out
      }
    }
  }
}
foreach {sram_name root} $sram_roots {
  if {![dict exists $leaf_drivers $root]} {
    error "cts: no tree on $root for $sram_name"
  }
  set sram [$block findInst $sram_name]
  lassign [[[$sram findITerm clk] getBBox] ll] pin_x pin_y
  set best {}
  set best_distance {}
  foreach inst [dict get $leaf_drivers $root] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set suffix [regsub -all {[^A-Za-z0-9]} $sram_name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$suffix]
  set branch [odb::dbNet_create $block clknet_sram_$suffix]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  [$sram findITerm clk] connect $branch
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, %.1f um away" $sram_name [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# CONSTRAINTS AGAIN
# Port budgets count from the registers' mean clock arrival, which exists only
# now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_design
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
