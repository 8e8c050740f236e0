source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/spares.tcl
revision_ties_hold

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Removes the row sites inside a box and keeps the pieces on either side.
proc cut_rows_in_box {box} {
  lassign $box x0 y0 x1 y1
  foreach row [$::block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} continue
    if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$bbox yMin]
    set row_x0 [$bbox xMin]
    set row_x1 [$bbox xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $site_width)) * $site_width}]
    set east_sites [expr {($row_x1 - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# CELL AREA
# Flops are counted at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[string match $scan_flop_pattern [$master getName]]} {
    set master [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# OUTLINE
# The core that 52% utilization gave at release 1.1 is kept, so that the ports, pins and SRAM
# places stay as release 1.2 handed them off. A netlist that would need a larger core at 52% stops
# here.
set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set core_side [expr {ceil($core_side / $outline_grid) * $outline_grid}]
if {$core_side > $frozen_core_side + 0.001} {
  error [format "floorplan: a core of %.2f um is needed at %.0f%%, over the frozen %.2f um" $core_side \
    [expr {100.0 * $core_utilization}] $frozen_core_side]
}
set core_side $frozen_core_side
set die_side [expr {$core_side + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_side}]
set core_y1 $core_x1
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core side %.2f um, utilization %.1f%%" $cell_area $macro_area \
  $core_side [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# KEEP-OUT
# Sized and centred on the outline, then snapped outward to whole sites and rows.
set site_width 0.054
set row_height 0.27
set keepout_side [expr {$die_side * $keepout_fraction}]
lassign $keepout_center share_x share_y
set center_x [expr {$share_x * $die_side}]
set center_y [expr {$share_y * $die_side}]
set keepout_x0 [expr {$core_x0 + floor(($center_x - $keepout_side / 2 - $core_x0) / $site_width) * $site_width}]
set keepout_x1 [expr {$core_x0 + ceil(($center_x + $keepout_side / 2 - $core_x0) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y0 + floor(($center_y - $keepout_side / 2 - $core_y0) / $row_height) * $row_height}]
set keepout_y1 [expr {$core_y0 + ceil(($center_y + $keepout_side / 2 - $core_y0) / $row_height) * $row_height}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# SRAMS
source $flow_dir/macros.tcl

# BLOCKAGES
create_blockage -region $keepout
foreach layer_name $keepout_layers {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}
foreach box [concat [list $keepout] $narrow_boxes] {
  cut_rows_in_box [lmap value $box {expr {round($value * $dbu)}}]
}
foreach box $narrow_boxes {
  create_blockage -region $box
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $min_row_span

# SCAN FLOPS
source $flow_dir/scan.tcl
scan_swap

# PINS AND POWER
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl
source $flow_dir/sensor.tcl

report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
