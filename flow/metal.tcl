set input_db $::env(METAL_START)/route.odb
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] setup.tcl]
set_propagated_clock [all_clocks]
file mkdir $build_dir

# A metal-only change rewires existing cells and nothing else: no cell is added, removed, moved or
# resized, so the base layers stay as they are.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal: [$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "metal: [$inst getName] has no input"
}

# REVISION BITS
# Each bit's wrapper holds a high and a low tie, one of them driving the bit's net.
set revision_ties {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {revision\[(\d+)\].*u_tie_(high|low)$} $name -> bit level]} {
    dict set revision_ties $bit $level $inst
  }
}
puts "metal: [dict size $revision_ties] revision bits"

proc revision_net {bit} {
  foreach level {high low} {
    set net [[output_iterm [dict get $::revision_ties $bit $level]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return [list $level $net]
    }
  }
  error "metal: revision bit $bit drives nothing"
}

# The layout holds the revision ties, the spare gates and their tie nets as dont_touch, which the
# database enforces on connections too, so each cell and net that the change rewires is freed first.
proc free {object} {
  $object setDoNotTouch 0
  lappend ::freed $object
  return $object
}
set freed {}

set touched {}

# Bit 0 moves to its other tie.
lassign [revision_net 0] level net
set other [expr {$level eq "high" ? "low" : "high"}]
free $net
free [dict get $revision_ties 0 $level]
free [dict get $revision_ties 0 $other]
[output_iterm [dict get $revision_ties 0 $level]] disconnect
[output_iterm [dict get $revision_ties 0 $other]] connect $net
lappend touched $net
puts "metal: revision bit 0 from its $level tie to its $other tie on [$net getName]"

# Bit 1 keeps its value through the nearest spare inverter, driven from its other tie, so that the
# read-back shows whether a spare gate was wired correctly in metal alone.
lassign [revision_net 1] level net
set other [expr {$level eq "high" ? "low" : "high"}]
set other_tie [dict get $revision_ties 1 $other]
lassign [$other_tie getLocation] tie_x tie_y
set spare {}
set best 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match INV* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
  if {$spare eq "" || $distance < $best} {
    set spare $inst
    set best $distance
  }
}
if {$spare eq ""} {
  error "metal: no spare inverter"
}
free $spare
set spare_in [input_iterm $spare]
set spare_out [output_iterm $spare]
set tie_net [$spare_in getNet]
if {$tie_net ne "NULL"} {
  free $tie_net
  $spare_in disconnect
  lappend touched $tie_net
}
if {[$spare_out getNet] ne "NULL"} {
  error "metal: spare [$spare getName] already drives [[$spare_out getNet] getName]"
}
free $net
free [dict get $revision_ties 1 $level]
free $other_tie
[output_iterm [dict get $revision_ties 1 $level]] disconnect
$spare_out connect $net
set other_net [[output_iterm $other_tie] getNet]
if {$other_net eq "NULL"} {
  set other_net [odb::dbNet_create $block metal_revision_1_[expr {$other eq "high" ? 1 : 0}]]
  [output_iterm $other_tie] connect $other_net
}
free $other_net
$spare_in connect $other_net
lappend touched $net $other_net
puts [format "metal: revision bit 1 through spare %s (%s), %.1f um from its %s tie" [$spare getName] \
  [[$spare getMaster] getName] [expr {$best / double($dbu)}] $other]

# ROUTE
# The touched nets lose their wires and are routed again; every other wire stays.
global_route -start_incremental
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_signal_layer \
  -output_drc $build_dir/route_drc.rpt -verbose 1
check_placement

# The rewired cells and nets are held again for the next change.
foreach object [lsort -unique $freed] {
  $object setDoNotTouch 1
}
puts "metal: [llength [lsort -unique $touched]] nets rerouted"
write_db $build_dir/route.odb
