source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

set mode [handoff_env HANDOFF_MODE]
set corner [handoff_env HANDOFF_CORNER]
set session [file normalize [handoff_env HANDOFF_SESSION]]
set out_path [file normalize [handoff_env HANDOFF_OUT]]

handoff_read_libraries $corner $session/liberty
handoff_read_design
handoff_read_parasitics

# Each port delay that the SDC sets, with its clock, side, value and reference pin.
namespace eval ::handoff { variable calls {} }
proc ::handoff::record {direction arguments} {
  set clock ""
  set reference ""
  set side both
  set rest {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr at]] }
      -reference_pin { set reference [lindex $arguments [incr at]] }
      -max { set side max }
      -min { set side min }
      -add_delay {}
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "handoff_arrivals: set_${direction}_delay $word is not folded by scripts/handoff_sdc.tcl"
        }
        lappend rest $word
      }
    }
  }
  lassign $rest value ports
  if {[llength $rest] != 2} { error "handoff_arrivals: set_${direction}_delay $arguments" }
  if {[string match _*_p_Clock $clock]} { set clock [get_name $clock] }
  if {$reference ne ""} { set reference [get_full_name $reference] }
  lappend ::handoff::calls [list $direction $clock $side $value $reference [llength $ports]]
}
foreach direction {input output} {
  rename ::set_${direction}_delay ::handoff::real_set_${direction}_delay
  proc ::set_${direction}_delay {args} [format {
    ::handoff::record %1$s $args
    uplevel 1 [list ::handoff::real_set_%1$s_delay {*}$args]
  } $direction]
}

handoff_read_committed $root_dir/constraints/$mode.sdc

# The rising clock edge's early and late arrival at a register's clock pin.
proc rise_arrival {clock pin_name} {
  set pin [get_pins $pin_name]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "([string map {\\ \\\\} $clock] ^) r "
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string first $head $line] != 0} continue
    if {[scan [string range $line [string length $head] end] {%f:%f} early late] == 2} {
      return [list $early $late]
    }
  }
  error "handoff_arrivals: no rising $clock arrival at $pin_name:\n$text"
}

set lines [list \
  "# Clock arrivals of the committed port budgets; written by scripts/handoff_arrivals.tcl." \
  "# reference CLOCK PIN EARLY LATE MIDWAY; mean CLOCK MEAN; call DIRECTION CLOCK SIDE VALUE PIN PORTS (times in ps)" \
  [list mode $mode] [list corner $corner] \
  [list layout [expr {[info exists ::env(HANDOFF_DEF)] && $::env(HANDOFF_DEF) ne "" ? $::env(HANDOFF_DEF) : $::env(HANDOFF_NETLIST)}]] \
  [list parasitics [handoff_env HANDOFF_SPEF]]]
set seen {}
foreach call $::handoff::calls {
  lassign $call direction clock side value reference count
  if {$reference eq "" || [dict exists $seen $clock,$reference]} continue
  dict set seen $clock,$reference 1
  lassign [rise_arrival $clock $reference] early late
  lappend lines [list reference $clock $reference [format %.6f $early] [format %.6f $late] \
    [format %.6f [expr {($early + $late) / 2}]]]
}
foreach clock [lsort -unique [lmap call $::handoff::calls { lindex $call 1 }]] {
  lappend lines [list mean $clock [format %.6f [mean_clock_arrival $clock]]]
}
foreach call $::handoff::calls { lappend lines [list call {*}$call] }

set out [open $out_path.tmp w]
puts $out [join $lines \n]
close $out
file rename -force $out_path.tmp $out_path
puts [join $lines \n]
