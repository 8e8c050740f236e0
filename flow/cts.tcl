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
set clock_mux {}
foreach port {core_clk sample_clk ring_clk} {
  lassign [clock_root $port] gate mux net
  dict set clock_mux $port $mux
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

# ROOT CHAINS
# Each clock port reaches its first gates through a chain of root buffers: one at the pin, one
# beside the gate (the ring mux for ring_clk, the test branch drivers for test_clk), and more between
# them so that no buffer drives more than clock_root_span of wire. The chain leaves the pin square
# to its edge and then turns toward the gate. A single buffer at the pin left 102 ps of slew at the
# core gate at SS, 150 um away, and repair hung a buffer of its own on that net.
set chain_buffer BUFx12_ASAP7_75t_SL
set chain_last_buffer BUFx4_ASAP7_75t_SL
set die [$block getDieArea]

# Puts buffers along the path from a clock pin to a point, one after another ahead of the given
# loads, the last at the point. Returns the path's length.
proc root_chain {port loads target_x target_y last_cell} {
  set pin_box [[$::block findBTerm $port] getBBox]
  set pin_x [expr {[$pin_box xCenter] / double($::dbu)}]
  set pin_y [expr {[$pin_box yCenter] / double($::dbu)}]
  if {[$pin_box yMin] <= [$::die yMin] || [$pin_box yMax] >= [$::die yMax]} {
    lassign [list $pin_x $target_y] corner_x corner_y
  } else {
    lassign [list $target_x $pin_y] corner_x corner_y
  }
  set first_leg [expr {abs($corner_x - $pin_x) + abs($corner_y - $pin_y)}]
  set length [expr {$first_leg + abs($target_x - $corner_x) + abs($target_y - $corner_y)}]
  set count [expr {max(1, int(ceil($length / $::clock_root_span)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $first_leg} {
      set fraction [expr {$first_leg > 0 ? $distance / $first_leg : 0.0}]
      set location [list [expr {$pin_x + $fraction * ($corner_x - $pin_x)}] [expr {$pin_y + $fraction * ($corner_y - $pin_y)}]]
    } else {
      set fraction [expr {($distance - $first_leg) / ($length - $first_leg)}]
      set location [list [expr {$corner_x + $fraction * ($target_x - $corner_x)}] \
        [expr {$corner_y + $fraction * ($target_y - $corner_y)}]]
    }
    set cell [expr {$index == $count ? $last_cell : $::chain_buffer}]
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name clkbuf_root_${port}_$index -net_name clknet_root_${port}_$index
  }
  return $length
}

proc pin_buffer {port loads} {
  set pin_box [[$::block findBTerm $port] getBBox]
  insert_buffer -buffer_cell $::chain_buffer -load_pins $loads \
    -location [list [expr {[$pin_box xCenter] / double($::dbu)}] [expr {[$pin_box yCenter] / double($::dbu)}]] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
}

foreach port {core_clk sample_clk ring_clk} {
  lassign [clock_root $port] gate mux net
  set first [expr {$gate ne "" ? $gate : $mux}]
  set box [$first getBBox]
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set occ_cells [get_cells [lmap inst [concat $gate $mux] {$inst getName}]]
  unset_dont_touch $occ_cells
  pin_buffer $port $loads
  set length [root_chain $port $loads [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] \
    $chain_last_buffer]
  set_dont_touch $occ_cells
  puts [format "cts: %s reaches %s over %.1f um" $port [$first getName] $length]
}

# OCC CLOCK PINS
# The OCC counters and synchronizers (on the ungated PLL clocks) sit outside every tree, and their
# clock pins reached 127 ps of slew at TT against the 60 ps allowed when they hung on the long port
# nets. Each group of such pins gets a buffer of its own beside it.
set local_clock_buffer BUFx4_ASAP7_75t_SL
set local_index 0
foreach port {core_clk sample_clk ring_clk} {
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

# TEST CLOCK PORT
set mux_cells [get_cells [lmap {clock mux} $clock_mux {$mux getName}]]
unset_dont_touch $mux_cells
pin_buffer test_clk [lmap iterm [[[$block findBTerm test_clk] getNet] getITerms] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
set_dont_touch $mux_cells

# ROOT PROTECTION
# Every net and buffer from a functional clock port to its OCC, and test_clk's pin, are dont_touch
# from here to the end of the flow, so that no repair stage buffers or resizes them. test_clk's
# chain follows with its branches, because a buffer can't be inserted after a dont_touch driver.
proc port_chain {port} {
  set nets {}
  set buffers {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $nets $buffers]
}
foreach port {core_clk sample_clk ring_clk} {
  lassign [port_chain $port] nets buffers
  set_dont_touch [get_nets $nets]
  set_dont_touch [get_cells $buffers]
}
set_dont_touch [get_nets [[[$block findBTerm test_clk] getNet] getName]]
detailed_placement

# TEST CLOCK BRANCHES
# Each clock mux takes test_clk from a branch driver of its own. The drivers stand at the centroid
# of the muxes, at the end of test_clk's root chain. At three quarters of the way there, the pin
# buffer drove 165 ps of slew at SS into them, and the branches to the sample and ring muxes were
# about 90 um long. Each OCC select latch has a local buffer fed from the chain, so that it sees
# test_clk ahead of its mux, as the OCC simulation checks it. These nets are dont_touch from here
# on, and the branches are balanced once the trees exist.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: no driver on [$net getName]"
}
set test_buffer BUFx12_ASAP7_75t_SL
set test_latch_buffer BUFx4_ASAP7_75t_SL
set test_port_buffer [[lindex [[[$block findBTerm test_clk] getNet] getITerms] 0] getInst]
set test_port_net [[$test_port_buffer findITerm Y] getNet]
set test_nets [list $test_port_net]
set test_pin {}
set test_latches {}
foreach iterm [$test_port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match DLL* [[$inst getMaster] getName]]} {
    lappend test_latches $inst
  }
}
foreach latch $test_latches {
  regexp {^[^.]+} [$latch getName] unit
  set location [lmap value [$latch getLocation] {expr {$value / double($dbu)}}]
  insert_buffer -buffer_cell $test_latch_buffer -load_pins [list [$latch getName]/CLK] -location $location \
    -buffer_name clkbuf_test_latch_$unit -net_name clknet_test_latch_$unit
  lappend test_nets [[$latch findITerm CLK] getNet]
}
set centroid_x 0.0
set centroid_y 0.0
foreach {clock mux} $clock_mux {
  lassign [$mux getLocation] x y
  set centroid_x [expr {$centroid_x + $x / 3.0}]
  set centroid_y [expr {$centroid_y + $y / 3.0}]
}
set split_x [expr {$centroid_x / $dbu}]
set split_y [expr {$centroid_y / $dbu}]
foreach {clock mux} $clock_mux {
  foreach iterm [$test_port_net getITerms] {
    if {[$iterm getInst] eq $mux} {
      dict set test_pin $clock [[$iterm getMTerm] getName]
    }
  }
  if {![dict exists $test_pin $clock]} {
    error "cts: test_clk does not reach [$mux getName]"
  }
  unset_dont_touch [get_cells [$mux getName]]
  insert_buffer -buffer_cell $test_buffer -load_pins [list [$mux getName]/[dict get $test_pin $clock]] \
    -location [list $split_x $split_y] -buffer_name clkbuf_test_$clock -net_name clknet_test_$clock
  set_dont_touch [get_cells [$mux getName]]
  set branch [[$mux findITerm [dict get $test_pin $clock]] getNet]
  dict set test_branch $clock [driver_of $branch]
  lappend test_nets $branch
}
root_chain test_clk [lmap {clock driver} $test_branch {string cat [$driver getName] /A}] $split_x $split_y $chain_buffer

# Each latch buffer moves to the output of the chain buffer nearest to it, which keeps its wire
# short and its test_clk still ahead of the muxes'.
set chain_drivers [concat $test_port_buffer [lmap inst [get_cells clkbuf_root_test_clk_*] {sta::sta_to_db_inst $inst}]]
foreach latch $test_latches {
  set latch_buffer [driver_of [[$latch findITerm CLK] getNet]]
  lassign [$latch_buffer getLocation] latch_x latch_y
  set nearest {}
  foreach driver $chain_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $latch_x) + abs($y - $latch_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set input [$latch_buffer findITerm A]
  $input disconnect
  $input connect [[$nearest findITerm Y] getNet]
  puts "cts: [$latch getName] on test_clk behind [$nearest getName]"
}
# SELECT DELAY
# The select must not reach its mux before test_clk's fall there, the fall that opened the latch.
# The root chain takes test_clk 94 ps further to the core mux than to its latch, against 99 ps of
# select path, and the check failed by 0.6 ps at FF (release-11). Two buffers after each select's
# AND gate add the margin. They stand after the gate and not after the latch, whose output load
# and timing against scan_en then stay as the OCC simulation checks them.
set select_delay_cell BUFx2_ASAP7_75t_R
foreach latch $test_latches {
  regexp {^[^.]+} [$latch getName] unit
  set select_gate {}
  foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set select_gate [$iterm getInst]
    }
  }
  foreach index {1 2} {
    foreach iterm [$select_gate getITerms] {
      if {[$iterm isOutputSignal]} {
        set select_net [$iterm getNet]
      }
    }
    set loads {}
    foreach iterm [$select_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        unset_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
    set location [lmap value [$select_gate getLocation] {expr {$value / double($dbu)}}]
    insert_buffer -buffer_cell $select_delay_cell -load_pins $loads -location $location \
      -buffer_name select_delay_${unit}_$index -net_name select_delayed_${unit}_$index
  }
  puts "cts: select of $unit delayed after [$select_gate getName]"
}
foreach {clock mux} $clock_mux {
  set_dont_touch [get_cells [$mux getName]]
}
set_dont_touch [get_cells {clkbuf_port_test_clk* clkbuf_root_test_clk_*}]
lassign [port_chain test_clk] chain_nets
foreach name $chain_nets {
  lappend test_nets [$block findNet $name]
}
set_dont_touch [get_nets [lmap net $test_nets {$net getName}]]
puts [format "cts: test_clk branch drivers at %.1f %.1f, %d latches on the root chain, %d nets dont_touch" \
  $split_x $split_y [llength $test_latches] [llength $test_nets]]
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

report_cts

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

# TEST CLOCK BALANCE
# In shift every mux passes test_clk, and the core tree is about 90 ps deeper than the sample and
# ring trees. Delay buffers bring the mean arrival of test_clk at each shallower tree's registers
# to at least 15 ps after the deepest tree's, past most of the core's own skew. The shift paths
# from the small domains into the core, which are many, then need no hold buffers, and those into
# the small domains are few. Behind an OCC they go after its mux, at the root of its tree:
# ahead of the mux they would delay the mux's test_clk against its select latch. The ring mux has
# no latch, so its delay goes ahead of the branch driver and leaves ring_clk as it was.
proc tree_clock_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[dict exists $::register_pin_of $iterm] && ![[$inst getMaster] isBlock]} {
        lappend pins [dict get $::register_pin_of $iterm]
      }
    }
  }
  return $pins
}
proc test_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach {clock pins} $::test_tree_pins {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set arrivals $clock [expr {$sum / [llength $pins]}]
  }
  puts "cts: test_clk mean arrival [join [lmap {clock time} $arrivals {format {%s %.1f} $clock $time}] {, }]"
  return $arrivals
}
unset_dont_touch [get_nets [lmap net $test_nets {$net getName}]]
unset_case_analysis [get_ports {test_mode scan_en}]
set test_select_pins {}
foreach {clock mux} $clock_mux {
  set pin [dict get $test_pin $clock]
  set enable [string map {1 2} $pin]
  set other [expr {$enable eq "A2" ? "B2" : "A2"}]
  set_case_analysis 1 [get_pins [$mux getName]/$enable]
  set_case_analysis 0 [get_pins [$mux getName]/$other]
  lappend test_select_pins [get_pins [$mux getName]/$enable] [get_pins [$mux getName]/$other]
}
report_checks -path_delay max > /dev/null
set register_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set register_pin_of [sta::sta_to_db_pin $pin] $pin
}
set test_tree_pins {}
foreach {clock mux} $clock_mux {
  dict set test_tree_pins $clock [tree_clock_pins [[$mux findITerm Y] getNet]]
}
set test_delay_buffer BUFx2_ASAP7_75t_R
set test_delay_loads {}
foreach {clock mux} $clock_mux {
  regexp {^[^.]+} [$mux getName] unit
  if {[llength [lsearch -all -glob [lmap latch $test_latches {$latch getName}] $unit.*]]} {
    set loads {}
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    dict set test_delay_loads $clock $loads
  }
}
set test_delay_limit 16
set test_delay_count {}
set step {}
set test_lead 15.0
set arrivals [test_arrivals]
set deepest [lindex [lsort -real -stride 2 -index 1 $arrivals] end-1]
while {1} {
  set target [expr {[dict get $arrivals $deepest] + $test_lead}]
  set added {}
  foreach {clock driver} $test_branch {
    if {$clock eq $deepest} continue
    set gap [expr {$target - [dict get $arrivals $clock]}]
    set buffer_delay [expr {[dict exists $step $clock] ? [dict get $step $clock] : 15.0}]
    set done [expr {[dict exists $test_delay_count $clock] ? [dict get $test_delay_count $clock] : 0}]
    if {$gap <= 0.25 * $buffer_delay || $done >= $test_delay_limit} continue
    set count [expr {[dict exists $step $clock] ? max(1, int(ceil($gap / $buffer_delay))) : 1}]
    set count [expr {min($count, $test_delay_limit - $done)}]
    set mux [dict get $clock_mux $clock]
    if {[dict exists $test_delay_loads $clock]} {
      set loads [dict get $test_delay_loads $clock]
      set location [lmap value [$mux getLocation] {expr {$value / double($dbu)}}]
    } else {
      set loads [list [$driver getName]/A]
      set location [lmap value [$driver getLocation] {expr {$value / double($dbu)}}]
    }
    unset_dont_touch [get_cells [$mux getName]]
    for {set index 0} {$index < $count} {incr index} {
      set number [expr {$done + $index + 1}]
      insert_buffer -buffer_cell $test_delay_buffer -load_pins $loads -location $location \
        -buffer_name clkbuf_test_delay_${clock}_$number -net_name clknet_test_delay_${clock}_$number
    }
    set_dont_touch [get_cells [$mux getName]]
    dict set test_delay_count $clock [expr {$done + $count}]
    dict set added $clock $count
  }
  if {![dict size $added]} break
  set before $arrivals
  set arrivals [test_arrivals]
  foreach {clock count} $added {
    dict set step $clock [expr {max(2.0, ([dict get $arrivals $clock] - [dict get $before $clock]) / $count)}]
  }
}
foreach {clock count} $test_delay_count {
  puts [format "cts: %d delay buffers ahead of the %s branch, %.1f ps each" $count $clock [dict get $step $clock]]
}

# SELECT LATCH INPUTS
# scan_en reaches the select latches from its pin with less delay than test_clk has to their clock
# pins, so a scan_en change just after a test_clk rise at the pins would pass a latch that is still
# closing. Delay buffers ahead of each latch's D pin keep scan_en's earliest arrival there a margin
# past the latest test_clk rise at that latch, so that the OCC's scan_en window stays before the
# rise at the pins, where the specification puts it. Each latch gets its own chain, because their
# test_clk arrivals can differ by some 50 ps, and a chain sized for the later one moved the other
# OCC's window 0.1 ns earlier (nine-1).
proc latch_shortfall {latch} {
  estimate_parasitics -placement
  set data [get_pins [$latch getName]/D]
  set early [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
  set closing [get_property [get_pins [$latch getName]/CLK] arrival_min_rise]
  puts [format "cts: %s scan_en at D from %.1f, test_clk rise at CLK %.1f" [$latch getName] $early $closing]
  return [expr {$closing + $::latch_margin - $early}]
}
# Both arrivals are early ones, which the session takes from the FF corner, where 40 ps is about
# 65 ps at SS. More would push the window's far end past the 0.2 ns that the specification gives.
set latch_margin 40.0
set latch_delay_limit 12
set_input_delay 0 -clock test_clk [get_ports scan_en]
foreach latch $test_latches {
  set name [$latch getName]
  set owner [lindex [split $name .] 0]
  lassign [$latch getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set latch_delays 0
  set shortfall [latch_shortfall $latch]
  while {$shortfall > 0.0 && $latch_delays < $latch_delay_limit} {
    incr latch_delays
    insert_buffer -buffer_cell $test_delay_buffer -load_pins [list $name/D] -location $location \
      -buffer_name select_delay_${owner}_$latch_delays -net_name select_delay_net_${owner}_$latch_delays
    set shortfall [latch_shortfall $latch]
  }
  if {$shortfall > 0.0} {
    error [format "cts: scan_en still %.1f ps short at %s after %d delay buffers" $shortfall $name $latch_delays]
  }
  puts "cts: $latch_delays delay buffers ahead of $name"
}
# The chains are sized on the net from the pin as it stands here. A repair buffer added on it later
# delays scan_en at both latches and moves the window's far end past 0.3 ns before the rise at the
# pin, so that net is kept from repair like the chains.
foreach inst [$block getInsts] {
  if {[string match select_delay_* [$inst getName]]} {
    lappend test_nets [[$inst findITerm Y] getNet]
  }
}
lappend test_nets [[$block findBTerm scan_en] getNet]
unset_input_delay -clock test_clk [get_ports scan_en]

foreach pin $test_select_pins {
  unset_case_analysis $pin
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach inst [$block getInsts] {
  if {[string match clkbuf_test_delay_* [$inst getName]]} {
    lappend test_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  }
}
set_dont_touch [get_nets [lsort -unique [lmap net $test_nets {$net getName}]]]
lassign [port_chain test_clk] chain_nets chain_buffers
set_dont_touch [get_cells $chain_buffers]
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
set setup_margin 45
set hold_margin 18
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
