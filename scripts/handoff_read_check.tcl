source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

set corner [handoff_env HANDOFF_CORNER]
set sdc [handoff_env HANDOFF_SDC]
set session [file normalize [handoff_env HANDOFF_SESSION]]
set name [file tail $sdc]
set tolerance 1.0    ;# ps

handoff_read_libraries $corner $session/liberty
handoff_read_design
handoff_read_parasitics

proc slack_text {value} { if {$value eq "-"} { return - } else { return [format %+.3f $value] } }
proc worst_text {figures} {
  lassign [handoff_worst_figures $figures] in_setup out_setup in_hold out_hold
  format "setup in/out %s/%s ps, hold in/out %s/%s ps" [slack_text $in_setup] [slack_text $out_setup] \
    [slack_text $in_hold] [slack_text $out_hold]
}

# REFERENCE
if {[info exists ::env(HANDOFF_FIGURES_OUT)] && $::env(HANDOFF_FIGURES_OUT) ne ""} {
  handoff_read_committed $sdc
  set figures [handoff_port_figures]
  set path [file normalize $::env(HANDOFF_FIGURES_OUT)]
  set out [open $path.tmp w]
  puts $out "# Worst slack of each port's paths (ps) under $sdc at $corner; scripts/handoff_read_check.tcl"
  dict for {key slack} $figures { puts $out [list {*}$key [format %.6f $slack]] }
  close $out
  file rename -force $path.tmp $path
  puts "handoff_read_check: reference $name at $corner: [dict size $figures] port figures, [worst_text $figures]"
  exit 0
}

# CHECK
# The SDC's own messages, kept apart from the rest of the session's.
set unmatched {}
set errors {}
if {[with_output_to_variable messages [list catch [list read_sdc $sdc] ::read_error]]} {
  lappend errors $::read_error
}
puts $messages
foreach line [split $messages \n] {
  if {[regexp {^\[WARNING [A-Z]+-[0-9]+\] .*not found} $line]} { lappend unmatched $line }
  if {[regexp {^\[ERROR } $line]} { lappend errors $line }
}
handoff_signoff_settings
set figures [handoff_port_figures]

set reference {}
set in [open [handoff_env HANDOFF_REFERENCE]]
foreach line [split [read $in] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  lassign $line direction port side slack
  dict set reference [list $direction $port $side] $slack
}
close $in

set off {}
set largest 0.0
foreach key [lsort -unique [concat [dict keys $figures] [dict keys $reference]]] {
  if {![dict exists $figures $key] || ![dict exists $reference $key]} {
    lappend off "$key: [expr {[dict exists $figures $key] ? "timed here only" : "timed under the committed SDC only"}]"
    continue
  }
  set gap [expr {abs([dict get $figures $key] - [dict get $reference $key])}]
  set largest [expr {max($largest, $gap)}]
  if {$gap > $tolerance} {
    lappend off [format "%s: %.3f here, %.3f under the committed SDC" $key [dict get $figures $key] [dict get $reference $key]]
  }
}

foreach line [concat $unmatched $errors $off] { puts "handoff_read_check: $name: $line" }
set verdict [expr {[llength $unmatched] || [llength $errors] || [llength $off] ? "FAIL" : "PASS"}]
puts [format "handoff_read_check: %s %s: %d unmatched, %d errors; %d port figures, %d off by more than %g ps from the committed SDC (largest %.3f ps); %s; committed %s" \
  $verdict $name [llength $unmatched] [llength $errors] [dict size $figures] [llength $off] $tolerance $largest \
  [worst_text $figures] [worst_text $reference]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
