# EDGE STRETCHES
# West and east pins face the middle band. North and south pins use the gap
# between the SRAM pairs when there is one.
set stretch [dict create \
  west  [list left  $south_top $north_bottom] \
  east  [list right $south_top $north_bottom] \
  north [list top   $core_x0 $core_x1] \
  south [list bottom $core_x0 $core_x1]]
if {$sram_gap ne {}} {
  dict set stretch north [list top {*}$sram_gap]
  dict set stretch south [list bottom {*}$sram_gap]
}

# CORE CLOCK
# The core clock enters below the core OCC's planned place east of the keep-out.
lassign $occ_core_spot share_x share_y
set occ_x [expr {$keepout_x1 + $share_x * ($core_x1 - $keepout_x1)}]
set occ_y [expr {$core_y0 + $share_y * $core_side}]
place_pin -pin_name core_clk -layer M5 -location [list $occ_x 0] -force_to_die_boundary

# PORT GROUPS
set placed_ports {core_clk}
foreach {edge patterns} $pin_edges {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $placed_ports} {
        lappend names $name
        lappend placed_ports $name
      }
    }
  }
  lassign [dict get $stretch $edge] side begin end
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side $begin $end]
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} {
    error "pins: port [get_full_name $port] has no edge"
  }
}

# FROZEN PLACES
# From release 2.0 on every signal pin keeps the shape that release 1.2 handed off, so that the top
# can take the new LEF in place of the old. The placer's result above would follow the netlist, so
# each pin is put back where the table of release 1.2's floorplan has it. The edge groups stay as
# the check that every port still belongs to an edge.
lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance $core_margin
set table [open [file join $flow_dir .. $frozen_pin_table]]
set frozen 0
foreach line [split [read $table] "\n"] {
  set fields [split $line ,]
  if {[lindex $fields 0] ne "pin" || [lindex $fields 3] ne "SIGNAL"} continue
  lassign $fields kind name direction use layer x0 y0 x1 y1
  if {$name ni $placed_ports} {
    error "pins: $name of the frozen table is not a port"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr frozen
}
close $table
if {$frozen != [llength $placed_ports]} {
  error "pins: $frozen ports in the frozen table, [llength $placed_ports] in the design"
}
puts "pins: $frozen ports at release 1.2's places"
