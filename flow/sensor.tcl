# SUPPLY STRAPS NEAR THE KEEP-OUT
# Boxes in database units of the grid's straps and vias on one layer, as {x0 y0 x1 y1}.
proc strap_boxes {layer_name} {
  set boxes {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set names [[$box getTechLayer] getName]
        }
        if {$layer_name ni $names} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc boxes_clear {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
      return 0
    }
  }
  return 1
}

set clearance [expr {round($sensor_strap_clearance * $dbu)}]
set corridor_width [expr {round($sensor_corridor_width * $dbu)}]
set window_height [expr {round($sensor_window_height * $dbu)}]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set die_top [[$block getDieArea] yMax]
set step [expr {round($site_width * $dbu)}]

# WINDOW ROW
# Highest window below the keep-out's north edge and its inset that no M6 strap crosses.
set m6_boxes [strap_boxes M6]
set window_y1 [expr {$keepout_y1 - round($sensor_window_inset * $dbu)}]
while {![boxes_clear $m6_boxes $keepout_x0 [expr {$window_y1 - $window_height - $clearance}] \
    $keepout_x1 [expr {$window_y1 + $clearance}]]} {
  incr window_y1 -$step
  if {$window_y1 - $window_height < $keepout_y0} {
    error "sensor access: no row in the keep-out clear of M6 straps"
  }
}
set window_y0 [expr {$window_y1 - $window_height}]

# CORRIDOR COLUMN
# Nearest column to the keep-out's centre that the M5 straps leave clear in the window and the M7
# straps leave clear up to the north edge.
set m5_boxes [strap_boxes M5]
set m7_boxes [strap_boxes M7]
set center_x [expr {($keepout_x0 + $keepout_x1) / 2}]
set found 0
for {set offset 0} {$offset < ($keepout_x1 - $keepout_x0) / 2} {incr offset $step} {
  foreach x0 [list [expr {$center_x - $offset}] [expr {$center_x + $offset}]] {
    set x0 [expr {$x0 - $x0 % $step}]
    set x1 [expr {$x0 + $corridor_width}]
    if {$x0 < $keepout_x0 || $x1 > $keepout_x1} continue
    if {![boxes_clear $m5_boxes [expr {$x0 - $clearance}] $window_y0 [expr {$x1 + $clearance}] $window_y1]} continue
    if {![boxes_clear $m7_boxes [expr {$x0 - $clearance}] $window_y0 [expr {$x1 + $clearance}] $die_top]} continue
    set found 1
    break
  }
  if {$found} break
}
if {!$found} {
  error "sensor access: no column in the keep-out clear of M5 and M7 straps"
}

# BLOCKAGES
# The window on M5 and M6, and on M7 the window with the corridor to the die's north edge.
foreach layer_name $sensor_window_layers {
  set layer [[$db getTech] findLayer $layer_name]
  if {$layer_name eq $sensor_corridor_layer} {
    odb::dbObstruction_create $block $layer $x0 $window_y0 $x1 $die_top
  } else {
    odb::dbObstruction_create $block $layer $x0 $window_y0 $x1 $window_y1
  }
}
puts [format "sensor access: window %.3f %.3f %.3f %.3f on %s, corridor on %s to %.3f" \
  [um $x0] [um $window_y0] [um $x1] [um $window_y1] $sensor_window_layers $sensor_corridor_layer [um $die_top]]
