# Follows a net back through buffers and inverters to its source: an
# instance, a port or nothing.
proc scan_net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return [list inst $driver]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

proc scan_port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# SWAP
# Every DFFHQN becomes the SDFH of the same drive. Flops clocked straight
# from a clock port (the OCC counters and synchronizers) stay as they are.
proc scan_swap {} {
  set db [ord::get_db]
  set enable_net [scan_port_net $::scan_enable_port]
  set swapped 0
  set kept 0
  foreach inst [$::block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match $::scan_flop_pattern $master_name]} continue
    set source [scan_net_source [[$inst findITerm CLK] getNet]]
    if {[lindex $source 0] eq "port"} {
      incr kept
      continue
    }
    set twin [$db findMaster [string map {DFFHQN SDFH} $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $::block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept on a clock port kept"
}

# CHAIN ORDER
# A chain climbs the west half of its slab row by row and comes back down
# the east half, so that it starts and ends near the south edge.
proc scan_order {flops} {
  set points [lmap inst $flops {
    list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]
  }]
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    set band_height [expr {round($::scan_band_height * $::dbu)}]
    set bands {}
    foreach point $part {
      dict lappend bands [expr {[lindex $point 2] / $band_height}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach point $row {
        lappend order [lindex $point 0]
      }
    }
  }
  return $order
}

# Splits a list of points {object x y} into groups of at most size, halving
# across the longer side each time.
proc scan_clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  return [concat [scan_clusters [lrange $points 0 [expr {$half - 1}]] $size] \
    [scan_clusters [lrange $points $half end] $size]]
}

# STITCH
proc scan_stitch {} {
  set db [ord::get_db]
  set domain_of {}
  foreach clock [list $::scan_fill_clock {*}$::scan_seed_clocks] {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set domain_of [get_full_name $cell] $clock
    }
  }

  # Flops whose data comes from a flop of another domain are synchronizer
  # first stages, and no chain may end on one. The synchronizer wrapper's
  # reset puts a gate before its first stage, so those are found by name too.
  # They are kept under the database's names, which escape a bus bit's
  # brackets where the timer's names do not.
  set first_stage {}
  set tree_of {}
  set points {}
  dict for {name domain} $domain_of {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    dict set tree_of [$inst getName] $domain
    dict lappend points $domain [list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
    if {[string match $::sync_first_stage_pattern $name]} {
      dict set first_stage [$inst getName] 1
      continue
    }
    set source [scan_net_source [[$inst findITerm D] getNet]]
    if {[lindex $source 0] ne "inst"} continue
    set source_name [string map {\\ {}} [[lindex $source 1] getName]]
    if {[dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne $domain} {
      dict set first_stage [$inst getName] 1
    }
  }

  set total [dict size $tree_of]
  set scan_flops 0
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  if {$total != $scan_flops} {
    error "scan: [expr {$scan_flops - $total}] of $scan_flops scan flops belong to no clock of the chains"
  }

  # PARTITION
  # Chain sizes differ by one flop at most. The last chains each start with
  # the flops of one seed clock and take the core flops nearest to them, and
  # the remaining core flops go to the first chains in slabs from west to east.
  set count $::scan_chain_count
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend sizes [expr {($chain + 1) * $total / $count - $chain * $total / $count}]
  }
  set pool [dict get $points $::scan_fill_clock]
  set first_seeded [expr {$count - [llength $::scan_seed_clocks]}]
  set orders {}
  set chain $first_seeded
  foreach clock $::scan_seed_clocks {
    set seed [dict get $points $clock]
    set room [expr {[lindex $sizes $chain] - [llength $seed]}]
    if {$room < 0} {
      error "scan: $clock has [llength $seed] flops, more than chain $chain holds"
    }
    set x [expr {[tcl::mathfunc::double [expr [join [lmap point $seed {lindex $point 1}] +]]] / [llength $seed]}]
    set y [expr {[tcl::mathfunc::double [expr [join [lmap point $seed {lindex $point 2}] +]]] / [llength $seed]}]
    set pool [lsort -real -index 3 [lmap point $pool {
      lassign $point inst px py
      list $inst $px $py [expr {($px - $x) ** 2 + ($py - $y) ** 2}]
    }]]
    set fill [lrange $pool 0 [expr {$room - 1}]]
    set pool [lrange $pool $room end]
    dict set orders $chain [concat [scan_order [lmap point $seed {lindex $point 0}]] \
      [scan_order [lmap point $fill {lindex $point 0}]]]
    incr chain
  }
  set pool [lsort -integer -index 1 $pool]
  set first 0
  for {set chain 0} {$chain < $first_seeded} {incr chain} {
    set last [expr {$first + [lindex $sizes $chain] - 1}]
    dict set orders $chain [scan_order [lmap point [lrange $pool $first $last] {lindex $point 0}]]
    set first [expr {$last + 1}]
  }

  set test_mode_net [[$::block findBTerm $::scan_mode_port] getNet]
  set gate_master [$db findMaster $::scan_out_gate]
  set changes 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set order [dict get $orders $chain]
    if {[llength $order] == 0} {
      error "scan: chain $chain has no flops"
    }
    if {[llength $order] > $::scan_chain_limit} {
      error "scan: chain $chain holds [llength $order] flops, over $::scan_chain_limit"
    }

    # Swap a synchronizer first stage at the tail with the last flop that is none.
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![dict exists $first_stage [[lindex $order $tail] getName]]} break
    }
    set tail_flop [lindex $order $tail]
    set order [lreplace $order $tail $tail]
    lappend order $tail_flop

    set previous [scan_port_net "scan_in\[$chain\]"]
    set trees {}
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $::block "scan_q_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
      set tree [dict get $tree_of [$inst getName]]
      if {[lindex $trees end-1] eq $tree} {
        lset trees end [expr {[lindex $trees end] + 1}]
      } else {
        lappend trees $tree 1
      }
    }

    # The chain leaves through an AND with test_mode, so scan_out is 0 in
    # functional mode, and through the port's own buffer where it has one.
    set out_net [scan_port_net "scan_out\[$chain\]"]
    set gate [odb::dbInst_create $::block $gate_master "scan_out_gate_$chain"]
    set gate_net [odb::dbNet_create $::block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $gate_net
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set anchor [lindex $order end]
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $gate_net
        }
      }
      set anchor $driver
    } else {
      if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
          if {[$iterm getNet] eq $out_net} {
            $iterm disconnect
          }
        }
      }
      odb::dbNet_destroy $gate_net
      [$gate findITerm Y] connect $out_net
    }
    $gate setLocation [[$anchor getBBox] xMin] [[$anchor getBBox] yMin]
    $gate setPlacementStatus PLACED
    set chain_changes [expr {[llength $trees] / 2 - 1}]
    incr changes $chain_changes
    puts [format "scan: chain %2d %5d flops, tree changes %d, %s" $chain [llength $order] $chain_changes [join $trees { }]]
  }
  puts "scan: $count chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops, $total flops, $changes tree changes"
}

# SCAN ENABLE TREE
# Levels of buffers, each driving at most scan_enable_fanout loads of its own
# cluster, until the port drives no more than that.
proc scan_enable_tree {{port ""} {fanout ""}} {
  if {$port eq ""} {
    set port $::scan_enable_port
  }
  if {$fanout eq ""} {
    set fanout $::scan_enable_fanout
  }
  set db [ord::get_db]
  set master [$db findMaster $::scan_enable_buffer]
  set net [[$::block findBTerm $port] getNet]

  # The scan flops shift only in test mode: their enable is scan_en AND test_mode, so that scan_en
  # is free in functional operation, as the interface allows.
  if {$port eq $::scan_enable_port} {
    set gate [odb::dbInst_create $::block [$db findMaster $::scan_out_gate] scan_enable_gate]
    set gated [odb::dbNet_create $::block scan_enable_gated]
    set port_box [[$::block findBTerm $port] getBBox]
    $gate setLocation [$port_box xMin] [expr {[$port_box yMin] + round(5.0 * [$::block getDbUnitsPerMicron])}]
    $gate setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"
          && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$::block findBTerm $::scan_mode_port] getNet]
    [$gate findITerm Y] connect $gated
    set net $gated
  }

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  # Leaves take the full fanout. The levels above drive buffers spread over the die, whose
  # wires need smaller clusters to keep the slew under the limit.
  set level_fanout $fanout
  for {set level 1} {[llength $loads] > $level_fanout} {incr level} {
    set inputs {}
    set index 0
    foreach cluster [scan_clusters $loads $level_fanout] {
      set xs [lmap load $cluster {lindex $load 1}]
      set ys [lmap load $cluster {lindex $load 2}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
      # Buffer and net take different names: a SPEF reader drops the parasitics of a net that
      # shares its name with an instance.
      set name "${port}_l${level}_$index"
      set buffer [odb::dbInst_create $::block $master ${name}_buffer]
      set branch [odb::dbNet_create $::block $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      lappend inputs [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "scan: $port level $level of $index buffers"
    set loads $inputs
    set level_fanout [expr {min($fanout, $::scan_tree_upper_fanout)}]
  }
}
