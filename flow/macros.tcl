# SRAM SLOTS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != [llength $sram_slots] / 5} {
  error "macros: [llength $srams] instances of $sram_master, the plan has [expr {[llength $sram_slots] / 5}]"
}
set slot_of {}
foreach {slot band pair place pattern} $sram_slots {
  set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "macros: slot $slot matches [llength $found] instances ($pattern)"
  }
  dict set slot_of $slot [$block findInst [lindex $found 0]]
}

# GEOMETRY
# The clock and address end of the pin edge lies at the top of the master,
# so the south band keeps it up (R0, MY) and the north band turns it down
# (MX, R180).
set master [[lindex $srams 0] getMaster]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]
set clock_pin_y 0.0
foreach mterm [$master getMTerms] {
  if {[$mterm getName] eq "clk"} {
    set clock_pin_y [um [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] yCenter]]
  }
}
set orientation {south,west MY south,east R0 north,west R180 north,east MX}

set pair_width [expr {2 * $sram_width + $sram_channel}]
set pair_count [expr {[tcl::mathfunc::max {*}[lmap {slot band pair place pattern} $sram_slots {set pair}]] + 1}]
set spare [expr {$core_side - $pair_count * $pair_width}]
if {$spare < 0} {
  error [format "macros: %d pairs need %.2f um, the core has %.2f" $pair_count [expr {$pair_count * $pair_width}] $core_side]
}
set sram_gap {}
if {$spare >= $min_row_span + 2 * $sram_halo} {
  set gap_x0 [expr {$core_x0 + ($sram_gap_after_pair + 1) * $pair_width}]
  set sram_gap [list $gap_x0 [expr {$gap_x0 + $spare}]]
}

# M4 tracks run at 0.012 + n 0.048 from the die edge; the pins sit on them
# when the pin centres do.
set track_pitch 0.048
set track_offset 0.012
set south_y $core_y0
set north_y [expr {$core_y1 - $sram_height}]
set pin_centre [expr {$north_y + $sram_height - $clock_pin_y}]
set north_y [expr {$north_y - fmod($pin_centre - $track_offset + 1000 * $track_pitch, $track_pitch)}]
set south_top [expr {$south_y + $sram_height}]
set north_bottom $north_y

# PLACEMENT
foreach {slot band pair place pattern} $sram_slots {
  set pair_x [expr {$core_x0 + $pair * $pair_width}]
  if {$sram_gap ne {} && $pair > $sram_gap_after_pair} {
    set pair_x [expr {$pair_x + $spare}]
  }
  if {$place eq "west"} {
    set x $pair_x
  } else {
    set x [expr {$pair_x + $sram_width + $sram_channel}]
  }
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {$band eq "south" ? $south_y : $north_y}]
  set inst [dict get $slot_of $slot]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orientation $band,$place] -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-5s %-4s %8.3f %8.3f %s" $slot [dict get $orientation $band,$place] $x $y [$inst getName]]
}

# NARROW ROW AREAS
# Row areas under the tap span between the bands and the keep-out or the
# core edge are blocked, since they would get no taps.
# The strips between the bands and the keep-out are blocked as well when
# block_keepout_strips is set: their rails reach the straps weakly, and a
# clock buffer placed there dropped 10.9% on VSS (route-3).
set narrow_boxes {}
if {$block_keepout_strips || $keepout_y0 - $south_top < $min_row_span} {
  lappend narrow_boxes [list $keepout_x0 $south_top $keepout_x1 $keepout_y0]
}
if {$block_keepout_strips || $north_bottom - $keepout_y1 < $min_row_span} {
  lappend narrow_boxes [list $keepout_x0 $keepout_y1 $keepout_x1 $north_bottom]
}
set band_end [expr {$core_x0 + $pair_count * $pair_width + ($sram_gap ne {} ? $spare : 0)}]
if {$core_x1 - $band_end > 0 && $core_x1 - $band_end < $min_row_span + $sram_halo} {
  lappend narrow_boxes [list $band_end $core_y0 $core_x1 $south_top]
  lappend narrow_boxes [list $band_end $north_bottom $core_x1 $core_y1]
}
