# REVISION TIE PAIRS
# Each revision bit is a wrapper with a high and a low tie cell, one of which drives the read
# logic. Returns a dict from the wrapper's prefix to its two cells, and stops on a tie whose
# twin is missing.
proc revision_tie_pairs {} {
  set pairs {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    foreach side {high low} {
      if {[string match *u_revision_bit*u_tie_$side $name]} {
        set prefix [string range $name 0 end-[string length u_tie_$side]]
        dict set pairs $prefix $side $inst
      }
    }
  }
  dict for {prefix pair} $pairs {
    if {[dict size $pair] != 2} {
      error "revision ties: ${prefix}u_tie_[dict keys $pair] has no twin"
    }
  }
  return $pairs
}

# Both cells of a pair are held from the netlist on, before anything can merge, size or remove a
# tie cell.
proc revision_ties_hold {} {
  set pairs [revision_tie_pairs]
  dict for {prefix pair} $pairs {
    dict for {side inst} $pair {
      $inst setDoNotTouch 1
    }
  }
  puts "revision ties: [dict size $pairs] pairs held"
}

proc tie_loaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

# After global placement the unloaded tie moves beside its loaded twin, so that legalization
# leaves the two abutting or a site or two apart.
proc revision_ties_join {} {
  set pairs [revision_tie_pairs]
  dict for {prefix pair} $pairs {
    set anchor [dict get $pair high]
    set mover [dict get $pair low]
    if {[tie_loaded $mover] && ![tie_loaded $anchor]} {
      lassign [list $mover $anchor] anchor mover
    }
    set box [$anchor getBBox]
    $mover setOrient [$anchor getOrient]
    $mover setLocation [$box xMax] [$box yMin]
  }
  puts "revision ties: [dict size $pairs] pairs joined"
}

# SPARE CELLS
proc spare_obstacles {} {
  set halo [expr {round($::sram_halo * $::dbu)}]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_blocked {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Centres of the placed function cells, the spares, taps and SRAMs aside.
proc spare_function_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_master} continue
    if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend cells [list [$box xCenter] [$box yCenter] $inst]
  }
  return $cells
}

# Groups sorted into buckets of the reach, so that a cell looks for its nearest group in the
# nine buckets around it.
proc spare_bucket_add {bucketsVar size x y} {
  upvar $bucketsVar buckets
  dict lappend buckets [list [expr {$x / $size}] [expr {$y / $size}]] [list $x $y]
}

proc spare_nearest {buckets size x y} {
  set best {}
  set column [expr {$x / $size}]
  set row [expr {$y / $size}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![dict exists $buckets $key]} continue
      foreach point [dict get $buckets $key] {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
    }
  }
  return $best
}

# Points along the rows, a few um apart, that stand for cells that later stages may put where
# global placement left none.
proc spare_row_samples {obstacles} {
  set step [expr {round($::spare_sample_step * $::dbu)}]
  set samples {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] % $step >= [$box dy]} continue
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      if {![spare_blocked $obstacles $x [$box yCenter]]} {
        lappend samples [list $x [$box yCenter]]
      }
    }
  }
  return $samples
}

# Plans a point for each grid tile that holds cells, pulled toward their centroid, then adds a
# group at every cell or row sample that is still beyond the planning reach.
proc spare_plan {cells obstacles} {
  set core [$::block getCoreArea]
  set pitch [expr {round($::spare_pitch * $::dbu)}]
  set tiles {}
  foreach cell $cells {
    lassign $cell x y
    if {[spare_blocked $obstacles $x $y]} continue
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend tiles $key [list $x $y]
  }

  set points {}
  dict for {key members} $tiles {
    lassign $key column row
    set center_x [expr {[$core xMin] + ($column + 0.5) * $pitch}]
    set center_y [expr {[$core yMin] + ($row + 0.5) * $pitch}]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    set x [expr {round($center_x + $::spare_pull * ($sum_x / $count - $center_x))}]
    set y [expr {round($center_y + $::spare_pull * ($sum_y / $count - $center_y))}]
    if {[spare_blocked $obstacles $x $y]} {
      set x [expr {round($sum_x / $count)}]
      set y [expr {round($sum_y / $count)}]
    }
    if {[spare_blocked $obstacles $x $y]} {
      lassign [lindex $members [expr {$count / 2}]] x y
    }
    lappend points [list $x $y]
  }

  set reach [expr {round($::spare_plan_reach * $::dbu)}]
  set buckets {}
  foreach point $points {
    spare_bucket_add buckets $reach {*}$point
  }
  set added 0
  foreach cell [concat $cells [spare_row_samples $obstacles]] {
    lassign $cell x y
    if {[spare_blocked $obstacles $x $y]} continue
    set distance [spare_nearest $buckets $reach $x $y]
    if {$distance eq "" || $distance > $reach} {
      lappend points [list $x $y]
      spare_bucket_add buckets $reach $x $y
      incr added
    }
  }
  return [list $points $added]
}

# Makes one group around a point: the cells in two rows, every input on the group's own low tie.
proc spare_group_create {index x y} {
  set db [ord::get_db]
  set row_height [expr {round(0.27 * $::dbu)}]
  set core [$::block getCoreArea]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

  set hold [odb::dbInst_create $::block [$db findMaster $::spare_hold_master] spare_${index}_hold]
  set low [odb::dbNet_create $::block spare_${index}_low]
  foreach iterm [$hold getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set insts [list $hold]
  foreach {role master_name} $::spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master spare_${index}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend insts $inst
  }

  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set start_x [expr {$x - $width / 4}]
  set cursor $start_x
  set line 0
  foreach inst $insts {
    $inst setLocation $cursor [expr {$y + $line * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    if {$line == 0 && $cursor - $start_x >= $width / 2} {
      set cursor $start_x
      set line 1
    }
  }
  return $insts
}

proc spares_place {} {
  set obstacles [spare_obstacles]
  set cells [spare_function_cells]
  lassign [spare_plan $cells $obstacles] points added

  set flops {}
  set gates {}
  set nets {}
  set index 0
  foreach point $points {
    foreach inst [spare_group_create $index {*}$point] {
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend flops $inst
      } else {
        lappend gates $inst
      }
    }
    lappend nets spare_${index}_low
    incr index
  }
  global_connect

  # Gates and tie nets are dont_touch, which must follow the wiring. The flops stay free, because a
  # dont_touch flop stops the tree builder, but they are held FIRM once legal: repair otherwise
  # shrinks an unloaded SDFHx3 to x1, which no metal-only fix could undo.
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  foreach net_name $nets {
    [$::block findNet $net_name] setDoNotTouch 1
  }
  detailed_placement
  foreach inst $flops {
    $inst setPlacementStatus FIRM
  }

  # Farthest function cell from a group centre, after legalization.
  set centers {}
  for {set group 0} {$group < $index} {incr group} {
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach inst [concat $flops $gates] {
      if {![string match spare_${group}_* [$inst getName]]} continue
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr members
    }
    lappend centers [list [expr {round($sum_x / $members)}] [expr {round($sum_y / $members)}]]
  }
  set reach [expr {round($::spare_reach * $::dbu)}]
  set buckets {}
  foreach center $centers {
    spare_bucket_add buckets $reach {*}$center
  }
  set farthest 0.0
  set farthest_name {}
  set placed 0
  foreach cell [spare_function_cells] {
    lassign $cell x y inst
    incr placed
    set distance [spare_nearest $buckets $reach $x $y]
    if {$distance eq ""} {
      set distance [expr {2.0 * $reach}]
      foreach center $centers {
        set distance [expr {min($distance, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
      }
    }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$inst getName]
    }
  }
  set spares [expr {[llength $flops] + [llength $gates]}]
  incr placed $spares
  puts [format "spares: %d groups (%d on the grid, %d added), %d cells, %.2f%% of %d placed cells, farthest cell %.1f um (%s)" \
    $index [expr {$index - $added}] $added $spares [expr {100.0 * $spares / $placed}] $placed \
    [expr {$farthest / $::dbu}] $farthest_name]
}
