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

lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance $core_margin
