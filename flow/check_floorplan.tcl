source [file join [file dirname [file normalize [info script]]] settings.tcl]

# TARGETS
# These come from the plan and are not settings: the flow's settings and the
# layout are both held to them.
set target_utilization 0.52
set utilization_tolerance 0.02
set target_keepout_area_share [expr {1.0 / 9.0}]
set target_keepout_center {0.40 0.50}
set target_keepout_layers {M1 M2 M3 M4}
set target_sensor_layers {M5 M6 M7}         ;# open over the sensor's window
set target_sensor_corridor_layer M7         ;# open from the window to the north edge
set target_top_layer M7
set target_sram_count 12
set target_chain_count 12
set target_chain_limit 1040
set target_domain_clocks {core_clk sample_clk ring_clk}
# The first register of each synchronizer wrapper; its reset gate hides the crossing from a trace.
set target_sync_first_stage {*_sync.meta*}
set target_pin_edges {
  west  {re_* desc_*}
  east  {tx0_* tx1_* sample_clk sample_rst_n}
  north {ring_*}
  south {test_clk test_mode scan_en occ_core_en occ_sample_en scan_in* scan_out* core_clk core_rst_n}
}
set south_orientations {R0 MY}
set north_orientations {R180 MX}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}

set stage $::env(FLOW_CHECK_STAGE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(FLOW_CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# SETTINGS
if {abs($core_utilization - $target_utilization) > 1e-6} {
  fail "settings: core_utilization $core_utilization, target $target_utilization"
}
if {abs($keepout_fraction * $keepout_fraction - $target_keepout_area_share) > 1e-6} {
  fail "settings: keep-out side share $keepout_fraction gives [expr {$keepout_fraction ** 2}] of the area"
}
if {$keepout_center ne $target_keepout_center} {
  fail "settings: keep-out centre $keepout_center, target $target_keepout_center"
}
foreach layer $target_keepout_layers {
  if {$layer ni $keepout_layers} {
    fail "settings: keep-out leaves $layer open"
  }
}
set top_number [string range $target_top_layer 1 end]
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[string range $high 1 end] > $top_number || [string range $low 1 end] < 1} {
    fail "settings: routing layers $range, allowed M1 to $target_top_layer"
  }
}
if {$top_signal_layer ne $target_top_layer} {
  fail "settings: top signal layer $top_signal_layer"
}
if {$scan_chain_count != $target_chain_count} {
  fail "settings: $scan_chain_count chains, target $target_chain_count"
}
if {$scan_chain_limit > $target_chain_limit} {
  fail "settings: chain limit $scan_chain_limit"
}
if {$pin_edges ne $target_pin_edges} {
  fail "settings: pin edges differ from the plan"
}

# CORE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_side [um [$core dx]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[$core dx] != [$core dy] || [$die dx] != [$die dy]} {
  fail "outline: core [um [$core dx]] x [um [$core dy]], die [um [$die dx]] x [um [$die dy]], not square"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$stage eq "floorplan"} {
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail "floorplan $message, target [expr {100 * $target_utilization}]%"
  } else {
    pass "floorplan $message"
  }
} else {
  puts "info $stage $message"
}

# KEEP-OUT
# The box is worked out from the targets and the outline, not read back from the layout.
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_side [um [$die dx]]
set side [expr {$die_side * sqrt($target_keepout_area_share)}]
lassign $target_keepout_center share_x share_y
set keepout_x0 [expr {$die_x0 + $share_x * $die_side - $side / 2}]
set keepout_y0 [expr {$die_y0 + $share_y * $die_side - $side / 2}]
set keepout_x1 [expr {$keepout_x0 + $side}]
set keepout_y1 [expr {$keepout_y0 + $side}]
set keepout [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {expr {round($value * $dbu)}}]
proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}
proc covers {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 <= $bx0 && $y0 <= $by0 && $x1 >= $bx1 && $y1 >= $by1}]
}

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders] > 0} {
  fail "keep-out: [llength $intruders] instances inside, such as [lrange $intruders 0 2]"
} else {
  pass "keep-out: no instance inside"
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [covers [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "keep-out: no hard placement blockage covers it"
}
set open_layers {}
foreach layer_name $target_keepout_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "keep-out: no routing blockage covers it on $layer_name"
    lappend open_layers $layer_name
  }
}
if {$placement_blocked && [llength $open_layers] == 0} {
  pass [format "keep-out: %.3f %.3f %.3f %.3f um blocked for cells and for routing on %s" \
    {*}[lmap value $keepout {um $value}] $target_keepout_layers]
}

# Wires of any net on the blocked layers, supply rails included.
set wire_count 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $target_keepout_layers} continue
      if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr wire_count
      }
    }
  }
}
if {$wire_count > 0} {
  fail "keep-out: $wire_count supply shapes below M5 inside"
} else {
  pass "keep-out: no supply shapes below M5 inside"
}

# SENSOR ACCESS
# A window inside the keep-out that the blocked layers above M4 leave empty, and a corridor on M7
# from it to the die's north edge.
set die_top [[$block getDieArea] yMax]
set window {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ne [lindex $target_sensor_layers 0]} continue
  set candidate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[covers {*}$keepout $candidate]} {
    set window $candidate
  }
}
if {$window eq ""} {
  fail "sensor access: no window on [lindex $target_sensor_layers 0] inside the keep-out"
} else {
  lassign $window window_x0 window_y0 window_x1 window_y1
  foreach layer_name $target_sensor_layers {
    set want $window
    if {$layer_name eq $target_sensor_corridor_layer} {
      set want [list $window_x0 $window_y0 $window_x1 $die_top]
    }
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
      if {[covers [$box xMin] [$box yMin] [$box xMax] [$box yMax] $want]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      fail "sensor access: $layer_name not blocked over [lmap value $want {um $value}]"
    }
  }
  set strap_count 0
  set column [list $window_x0 $window_y0 $window_x1 $die_top]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![overlaps $column {*}$bounds]} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set names [list [[$box getTechLayer] getName]]
        }
        set in_window [overlaps $window {*}$bounds]
        foreach name $names {
          if {$name eq $target_sensor_corridor_layer || ($in_window && $name in $target_sensor_layers)} {
            incr strap_count
            break
          }
        }
      }
    }
  }
  if {$strap_count > 0} {
    fail "sensor access: $strap_count supply shapes in the window or the corridor"
  } else {
    pass [format "sensor access: window %.3f %.3f %.3f %.3f open on %s, corridor on %s to the north edge" \
      {*}[lmap value $window {um $value}] $target_sensor_layers $target_sensor_corridor_layer]
  }
}

# PINS
set edge_of {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set name [$bterm getName]
  if {[$box xMin] <= [$die xMin]} {
    dict set edge_of $name west
  } elseif {[$box xMax] >= [$die xMax]} {
    dict set edge_of $name east
  } elseif {[$box yMin] <= [$die yMin]} {
    dict set edge_of $name south
  } elseif {[$box yMax] >= [$die yMax]} {
    dict set edge_of $name north
  } else {
    dict set edge_of $name inside
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[string range [[$pin_box getTechLayer] getName] 1 end] > $top_number} {
        fail "pins: $name on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
set misplaced {}
set matched {}
foreach {edge patterns} $target_pin_edges {
  foreach name [dict keys $edge_of] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend matched $name
        if {[dict get $edge_of $name] ne $edge} {
          lappend misplaced "$name ([dict get $edge_of $name], not $edge)"
        }
      }
    }
  }
}
foreach name [dict keys $edge_of] {
  if {$name ni $matched} {
    lappend misplaced "$name (no edge in the plan)"
  }
}
if {[llength $misplaced] > 0} {
  fail "pins: [llength $misplaced] on the wrong edge, such as [lrange $misplaced 0 2]"
} else {
  pass "pins: [dict size $edge_of] ports on their edges"
}

# SRAMS
# Pins lie on the west edge of the master and the clock end at its top.
set pin_east {R0 0 MX 0 MY 1 R180 1}
set clock_up {R0 1 MY 1 MX 0 R180 0}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != $target_sram_count} {
  fail "srams: [llength $srams] instances of $sram_master, the plan has $target_sram_count"
}
set pin_edges_at {}
foreach inst $srams {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pin_x [expr {[dict get $pin_east $orient] ? [$box xMax] : [$box xMin]}]
  lappend pin_edges_at [list $inst $pin_x [dict get $pin_east $orient]]
}
set sram_faults {}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend sram_faults "$name is [$inst getPlacementStatus]"
  }
  set band [expr {[$box yMin] + [$box yMax] < 2 * $die_middle ? "south" : "north"}]
  if {$orient ni [set ${band}_orientations]} {
    lappend sram_faults "$name in the $band band is $orient"
    continue
  }
  set facing_east [dict get $pin_east $orient]
  set pin_x [expr {$facing_east ? [$box xMax] : [$box xMin]}]
  set partner ""
  foreach item $pin_edges_at {
    lassign $item other other_x other_east
    if {$other eq $inst || $other_east == $facing_east} continue
    set gap [expr {$facing_east ? $other_x - $pin_x : $pin_x - $other_x}]
    set other_box [$other getBBox]
    if {$gap > 0 && [um $gap] <= $sram_channel + 1.0 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend sram_faults "$name has no SRAM facing its pin edge across a channel"
  }
  set reach [expr {round($sram_channel * $dbu)}]
  set front [expr {$facing_east ? [list $pin_x [$box yMin] [expr {$pin_x + $reach}] [$box yMax]] : [list [expr {$pin_x - $reach}] [$box yMin] $pin_x [$box yMax]]}]
  if {[overlaps $keepout {*}$front] || [lindex $front 0] < [$die xMin] || [lindex $front 2] > [$die xMax]} {
    lappend sram_faults "$name opens its pin edge onto the keep-out or the die edge"
  }
}
if {[llength $sram_faults] > 0} {
  foreach fault $sram_faults {
    fail "srams: $fault"
  }
} else {
  pass "srams: [llength $srams] in facing pairs, south band N or FN, north band S or FS"
}

# A floorplan has its scan flops but no chains yet. Chains found in one are judged all the same.
set linked_scan_inputs 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    incr linked_scan_inputs
  }
}
if {$stage eq "floorplan" && $linked_scan_inputs == 0} {
  puts "[expr {$failures ? "FAILED" : "PASSED"}] $stage check, $failures faults"
  exit [expr {$failures > 0}]
}

# SCAN CHAINS
# Chains are traced from scan_in through SI and QN, across buffers and
# inverters, to the AND with test_mode in front of scan_out.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# Repair may put a clock inverter (CKINVDC) on a data net, the chains' QN nets among them.
proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc sequential {inst} {
  return [regexp {^(DFF|SDF|ASYNC|DLL|DHL)} [[$inst getMaster] getName]]
}

# Clock ports behind a clock pin: back through buffers, gates and muxes,
# never through a register.
set clock_ports_of {}
proc clock_ports {net} {
  if {$net eq "NULL"} {
    return {}
  }
  if {[dict exists $::clock_ports_of $net]} {
    return [dict get $::clock_ports_of $net]
  }
  dict set ::clock_ports_of $net {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  set driver [driver_of $net]
  if {$driver ne "" && ![sequential $driver]} {
    set icg [string match ICG* [[$driver getMaster] getName]]
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {$icg && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend ports {*}[clock_ports [$iterm getNet]]
    }
  }
  set ports [lsort -unique $ports]
  dict set ::clock_ports_of $net $ports
  return $ports
}
set domain_clocks $target_domain_clocks
proc domain {inst} {
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  set found {}
  foreach port $ports {
    if {$port in $::domain_clocks} {
      lappend found $port
    }
  }
  return $found
}

# test_mode and the nets that buffers drive from it.
set mode_nets [list [[$block findBTerm $scan_mode_port] getNet]]
for {set index 0} {$index < [llength $mode_nets]} {incr index} {
  foreach iterm [[lindex $mode_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && $out ni $mode_nets} {
      lappend mode_nets $out
    }
  }
}

# Scan inputs and scan-out gates reached from a net across buffers and inverters.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[string match AND2* [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] in $::mode_nets} {
              lappend found $inst
            }
          }
        } elseif {[passes_through $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chain_faults {}
set chain_sizes {}
set tree_changes 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set stitched 0
for {set index 0} {$index < $target_chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no scan_in"
    continue
  }
  set flops {}
  set gate ""
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index reaches [llength $loads] scan inputs or gates after [llength $flops] flops"
      break
    }
    set load [lindex $loads 0]
    if {[$load findITerm SI] eq "NULL"} {
      set gate $load
      break
    }
    if {[llength $flops] > $scan_flops} {
      lappend chain_faults "chain $index loops"
      break
    }
    lappend flops $load
    set net [[$load findITerm QN] getNet]
  }
  incr stitched [llength $flops]
  if {[llength $flops] == 0} {
    lappend chain_faults "chain $index is not stitched"
    continue
  }
  if {[llength $flops] > $target_chain_limit} {
    lappend chain_faults "chain $index holds [llength $flops] flops, over $target_chain_limit"
  }

  lappend chain_sizes [llength $flops]

  # A chain may pass from one clock tree to another. The trees are listed, not judged.
  set trees {}
  foreach flop $flops {
    set tree [join [domain $flop] +]
    if {$tree eq ""} {
      set tree none
    }
    if {[lindex $trees end-1] eq $tree} {
      lset trees end [expr {[lindex $trees end] + 1}]
    } else {
      lappend trees $tree 1
    }
  }
  incr tree_changes [expr {[llength $trees] / 2 - 1}]
  puts [format "info scan chain %2d: %4d flops, %s" $index [llength $flops] [join $trees { }]]

  # The tail must not be a synchronizer's first stage.
  set tail [lindex $flops end]
  set data [[$tail findITerm D] getNet]
  set source [expr {$data eq "NULL" ? "" : [driver_of $data]}]
  while {$source ne "" && [passes_through $source]} {
    set input ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set source [expr {$input eq "" || $input eq "NULL" ? "" : [driver_of $input]}]
  }
  set from_other_domain [expr {$source ne "" && [sequential $source] && [$source findITerm CLK] ne "NULL" && [domain $source] ne [domain $tail]}]
  if {$from_other_domain || [string match $target_sync_first_stage [$tail getName]]} {
    lappend chain_faults "chain $index ends on [$tail getName], a synchronizer's first stage"
  }

  # The gate drives scan_out, at most through buffers.
  set gated 0
  set net [expr {$gate eq "" ? "NULL" : [output_net $gate]}]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {"scan_out\[$index\]" in [lmap port [$net getBTerms] {$port getName}]} {
      set gated 1
      break
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [passes_through [$iterm getInst]]} {
        set next [output_net [$iterm getInst]]
      }
    }
    set net $next
  }
  if {!$gated} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\] through an AND with $scan_mode_port"
  }
}
if {$stitched != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - $stitched}] of $scan_flops scan flops are on no chain"
}

# Every flop on a functional clock tree is a scan flop. Only flops that a clock port clocks through
# buffers alone, the OCCs' own counters and synchronizers, may stay off the chains, and a spare flop
# with a tied clock is on no tree.
set plain_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]] || [$inst findITerm SI] ne "NULL"} continue
  if {[llength [domain $inst]] == 0} continue
  set net [[$inst findITerm CLK] getNet]
  set source [driver_of $net]
  while {$source ne "" && [passes_through $source]} {
    set net NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set source [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  lappend chain_faults "plain flops behind a clock tree: [llength $plain_flops], such as [lrange $plain_flops 0 2]"
}

if {[llength $chain_faults] > 0} {
  foreach fault $chain_faults {
    fail "scan: $fault"
  }
} else {
  pass [format "scan: %d chains of %d to %d flops, %d flops, %d tree changes, each ends through the test_mode AND" \
    $target_chain_count [tcl::mathfunc::min {*}$chain_sizes] [tcl::mathfunc::max {*}$chain_sizes] $stitched $tree_changes]
}

puts "[expr {$failures ? "FAILED" : "PASSED"}] $stage check, $failures faults"
exit [expr {$failures > 0}]
