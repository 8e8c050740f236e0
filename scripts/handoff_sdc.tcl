set root_dir [file dirname [file dirname [file normalize [info script]]]]
set script_name scripts/[file tail [info script]]
set design dunstable_ofdm

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh $script_name MODE CORNER ARRIVALS OUTPUT"
  exit 2
}
lassign $argv mode corner arrivals_path out_path
set constraint_dir $root_dir/constraints
set mode_path $constraint_dir/$mode.sdc
set shared_path $constraint_dir/clocks_interfaces.tcl

proc fail {message} {
  puts stderr "handoff_sdc: $message"
  exit 1
}

proc read_lines {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return [split [string trimright $text \n] \n]
}

proc is_comment {line} { regexp {^\s*#} $line }

# THE MEASURED ARRIVALS
# reference: {clock pin} -> {early late midway}; mean: clock -> mean; calls: as the timer saw them.
set references {}
set means {}
set measured_calls {}
foreach line [read_lines $arrivals_path] {
  if {[is_comment $line] || [string trim $line] eq ""} continue
  set rest [lassign $line kind]
  switch -- $kind {
    mode { if {[lindex $rest 0] ne $mode} { fail "$arrivals_path is for mode [lindex $rest 0], not $mode" } }
    corner { if {[lindex $rest 0] ne $corner} { fail "$arrivals_path is for corner [lindex $rest 0], not $corner" } }
    layout { set layout [lindex $rest 0] }
    parasitics { set parasitics [lindex $rest 0] }
    reference { lassign $rest clock pin early late midway; dict set references [list $clock $pin] [list $early $late $midway] }
    mean { lassign $rest clock value; dict set means $clock $value }
    call { lappend measured_calls $rest }
    default { fail "$arrivals_path: unknown line: $line" }
  }
}
foreach name {layout parasitics} {
  if {![info exists $name]} { fail "$arrivals_path names no $name" }
}

# THE MODE FILE
# One line sources clocks_interfaces.tcl, and one sets constraint_mode, which only the port budgets read.
set mode_lines [read_lines $mode_path]
set source_at [lsearch -all -regexp $mode_lines {^\s*source\s}]
if {[llength $source_at] != 1 || ![regexp {clocks_interfaces\.tcl} [lindex $mode_lines $source_at]]} {
  fail "$mode.sdc must source clocks_interfaces.tcl, and nothing else, once"
}
set mode_at [lsearch -all -regexp $mode_lines {^\s*set\s+constraint_mode\s}]
if {[llength $mode_at] != 1 || [lindex [lindex $mode_lines $mode_at] 2] ne $mode} {
  fail "$mode.sdc must set constraint_mode to $mode once"
}

# THE SHARED FILE
# Everything up to the PORT BUDGETS heading is plain SDC; the section runs to the end of the file.
set shared_lines [read_lines $shared_path]
set budget_at [lsearch -exact $shared_lines "# PORT BUDGETS"]
if {$budget_at < 0} { fail "clocks_interfaces.tcl has no '# PORT BUDGETS' heading" }
set plain [concat [lreplace $mode_lines [lindex $source_at 0] [lindex $source_at 0]] [lrange $shared_lines 0 $budget_at-1]]
set plain [lreplace $plain [lindex $mode_at 0] [lindex $mode_at 0]]
foreach line $plain {
  if {[is_comment $line]} continue
  if {[regexp {\$|\msource\M|\mproc\M|-reference_pin|at_mean_arrival|mean_clock_arrival|set_input_delay|set_output_delay} $line]} {
    fail "outside PORT BUDGETS, this line can't be carried into a plain SDC: $line"
  }
}

# OUTPUTS BOUNDED WITHOUT CLOCK LATENCY
# On a path under set_max_delay -ignore_clock_latency that ends at an output, OpenSTA leaves out the
# reference pin's arrival of the output's delay, as the capture clock's latency; on a path from an input
# it keeps the arrival in the data's. So an output port that such a bound covers by name, with no -from
# or -through, keeps its -max budget unfolded. The patterns are compared as written.
set latency_free {}
foreach line [split [join [lmap line $plain { expr {[is_comment $line] ? "" : $line} }] \n] \n] {
  if {![regexp {^\s*set_max_delay\s} $line] || ![regexp -- {-ignore_clock_latency} $line]
      || [regexp -- {-from|-through|-rise|-fall} $line]} continue
  if {[regexp -- {-to\s+\[get_ports\s+(\{[^\}]*\}|[^\]\s]+)\]} $line -> patterns]} {
    foreach pattern [string trim $patterns "{}"] { dict set latency_free $pattern 1 }
  }
}

# THE PORT BUDGETS, EVALUATED
# The section runs in an interpreter of its own, from a copy whose lines keep their numbers in
# clocks_interfaces.tcl. get_ports gives its patterns back, at_mean_arrival a placeholder reference
# pin, and each port delay is recorded with the line of the call that the section made it from.
set budget_copy [file normalize $out_path.budgets.tcl]
set copy [open $budget_copy w]
puts $copy [join [concat [lrepeat $budget_at ""] [lrange $shared_lines $budget_at end]] \n]
close $copy

set evaluated_calls {}
set dropped_sources {}
interp create budgets
budgets eval { rename source real_source }
budgets eval [list set constraint_mode $mode]
budgets alias source apply {{path} { lappend ::dropped_sources $path; return }}
budgets alias get_ports apply {{args} {
  foreach word $args { if {[string match -* $word]} { fail "PORT BUDGETS: get_ports $word is not folded" } }
  concat {*}$args
}}
budgets alias at_mean_arrival apply {{clock} { list -clock $clock -reference_pin AT_MEAN_ARRIVAL }}
foreach direction {input output} {
  budgets alias set_${direction}_delay record_delay $direction
}
budgets eval { proc unknown {args} { error "PORT BUDGETS: [lindex $args 0] is not expected there" } }

proc record_delay {direction args} {
  set clock ""
  set referenced 0
  set side both
  set add 0
  set rest {}
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -- $word {
      -clock { set clock [lindex $args [incr at]] }
      -reference_pin { set referenced [expr {[lindex $args [incr at]] eq "AT_MEAN_ARRIVAL"}]
        if {!$referenced} { fail "PORT BUDGETS: a reference pin other than at_mean_arrival's" } }
      -max { set side max }
      -min { set side min }
      -add_delay { set add 1 }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          fail "PORT BUDGETS: set_${direction}_delay $word is not folded"
        }
        lappend rest $word
      }
    }
  }
  if {[llength $rest] != 2 || $clock eq "" || ![string is double -strict [lindex $rest 0]]} {
    fail "PORT BUDGETS: set_${direction}_delay $args"
  }
  lassign $rest value ports
  # The deepest frame in the section's copy is the line of the section's own call.
  set line ""
  set depth [budgets eval {info frame}]
  for {set level $depth} {$level > 0} {incr level -1} {
    set frame [budgets eval [list info frame $level]]
    if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::budget_copy && ![dict exists $frame proc]} {
      set line [dict get $frame line]
      break
    }
  }
  if {$line eq ""} { fail "PORT BUDGETS: can't place set_${direction}_delay $args" }
  lappend ::evaluated_calls [dict create direction $direction clock $clock side $side value $value \
    referenced $referenced add $add ports $ports line $line]
}

if {[catch {budgets eval [list real_source $budget_copy]} message]} {
  fail "PORT BUDGETS of mode $mode: $message"
}
interp delete budgets
file delete $budget_copy
if {![llength $evaluated_calls]} { fail "PORT BUDGETS of mode $mode set no port delay" }

# The same calls, in the same order, as the timer saw when it read the committed SDC.
if {[llength $measured_calls] != [llength $evaluated_calls]} {
  fail "$arrivals_path has [llength $measured_calls] port delays, PORT BUDGETS [llength $evaluated_calls]"
}
foreach call $evaluated_calls measured $measured_calls {
  lassign $measured direction clock side value pin count
  if {$direction ne [dict get $call direction] || $clock ne [dict get $call clock] || $side ne [dict get $call side]
      || $value != [dict get $call value] || ($pin ne "") != [dict get $call referenced] || $count == 0} {
    fail "$arrivals_path: the timer's call '$measured' is not the section's '$call'"
  }
}

# FOLDING
# OpenSTA counts a -reference_pin delay from the pin's late clock arrival on -max paths and its early
# arrival on -min paths. An input's delay adds to its arrival and an output's delay takes from the
# required time, so an input's figure is the budget plus the arrival, an output's the budget minus it.
proc number {value} { format %.3f $value }

set lines_of {}
set unfolded 0
foreach call $evaluated_calls measured $measured_calls {
  set pin [lindex $measured 4]
  set sides [expr {[dict get $call side] eq "both" ? {max min} : [list [dict get $call side]]}]
  set sign [expr {[dict get $call direction] eq "input" ? 1 : -1}]
  set ports [dict get $call ports]
  foreach word $ports {
    if {[regexp {[\s{}\\$;"]} $word]} { fail "PORT BUDGETS: port pattern '$word' can't be written plainly" }
  }
  set budget [dict get $call value]
  foreach side $sides {
    # The ports whose figure carries the arrival, and those that keep the budget as written.
    set groups [list $ports {}]
    if {$pin ne "" && $side eq "max" && [dict get $call direction] eq "output"} {
      set groups [list [lmap port $ports { if {[dict exists $latency_free $port]} continue; set port }] \
        [lmap port $ports { if {![dict exists $latency_free $port]} continue; set port }]]
    }
    foreach group $groups folds {1 0} {
      if {![llength $group]} continue
      set arrival 0.0
      set note ""
      if {$pin ne "" && $folds} {
        if {![dict exists $references [list [dict get $call clock] $pin]]} {
          fail "$arrivals_path has no arrival for [dict get $call clock] at $pin"
        }
        lassign [dict get $references [list [dict get $call clock] $pin]] early late
        set arrival [expr {$side eq "max" ? $late : $early}]
        set note [format "%s %s %s %s" $budget [expr {$sign > 0 ? "+" : "-"}] [expr {$side eq "max" ? "late" : "early"}] [number $arrival]]
      } elseif {$pin ne ""} {
        set note "$budget as written for [join $group], which set_max_delay -ignore_clock_latency bounds"
        set ::unfolded 1
      }
      set folded [expr {$budget + $sign * $arrival}]
      set command [format {set_%s_delay -clock %s -%s %s%s [get_ports {%s}]} [dict get $call direction] \
        [dict get $call clock] $side [expr {[dict get $call add] ? "-add_delay " : ""}] [number $folded] [join $group]]
      dict lappend lines_of [dict get $call line] [list $command $side $note $pin [dict get $call clock] [dict get $call direction] $folds]
    }
  }
}

# THE PORT BUDGETS SECTION, WRITTEN OUT
# The section's heading comments, a note on the folding, then each call's lines under the comments that
# stood right above it.
set heading {}
foreach line [lrange $shared_lines $budget_at end] {
  if {![is_comment $line]} break
  lappend heading $line
}
set budget_text [concat $heading [list \
  "# Here each figure is the budget with the clock's routed arrival at the $corner corner folded in:" \
  "# the arrival at the register that at_mean_arrival (/opt/signoff/sdc.tcl) named as the reference pin," \
  "# late for -max and early for -min, as OpenSTA counts a -reference_pin. An input's figure is its" \
  "# budget plus the arrival, an output's its budget minus the arrival." \
  {*}[expr {$unfolded ? [list \
  "# An output's -max stays as written where set_max_delay -ignore_clock_latency bounds every path to it:" \
  "# OpenSTA leaves the reference arrival out of those paths as the capture clock's latency." ] : {}}] \
  "# The figures count the routed tree, so the clocks are propagated." \
  "set_propagated_clock \[all_clocks\]"]]
foreach line [lsort -integer [dict keys $lines_of]] {
  set above {}
  for {set at [expr {$line - 2}]} {$at > $budget_at && [is_comment [lindex $shared_lines $at]]} {incr at -1} {
    set above [linsert $above 0 [string trim [lindex $shared_lines $at]]]
  }
  lappend budget_text ""
  lappend budget_text {*}$above
  set notes {}
  set kept {}
  foreach entry [dict get $lines_of $line] {
    lassign $entry command side note pin clock direction folds
    if {$note eq ""} continue
    if {$folds} { lappend notes "-$side $note" } else { lappend kept "# $clock $direction -$side $note." }
  }
  if {[llength $notes]} {
    lappend budget_text "# $clock $direction: [join $notes {, }] (ps) at $pin"
  }
  lappend budget_text {*}$kept
  foreach entry [dict get $lines_of $line] { lappend budget_text [lindex $entry 0] }
}

# THE FILE
set header [list \
  "# Hand-off constraints of $design: mode $mode, corner $corner." \
  "#" \
  "# Generated by $script_name (make handoff) from constraints/$mode.sdc and" \
  "# constraints/clocks_interfaces.tcl; change those and regenerate rather than edit this file." \
  "# It stands alone: clocks_interfaces.tcl is inlined, and no file is sourced. Its port budgets, which" \
  "# constraints/ counts from the routed clock arrival through /opt/signoff/sdc.tcl, are plain numbers" \
  "# that carry the [string toupper $corner] corner's clock arrival ([string toupper $corner] Liberty, [file tail $parasitics]), measured" \
  "# by scripts/handoff_arrivals.tcl on the routed [file tail $layout]. Each corner's file carries its own." \
  "#" \
  "# Clock arrivals at the $corner corner (ps): the rising edge at each clock's reference register, early," \
  "# late and midway, and the mean over the clock's registers:"]
dict for {key times} $references {
  lassign $key clock pin
  lassign $times early late midway
  set mean [expr {[dict exists $means $clock] ? [number [dict get $means $clock]] : "-"}]
  lappend header [format "#   %-10s early %8s  late %8s  midway %8s  mean %8s  at %s" $clock [number $early] \
    [number $late] [number $midway] $mean $pin]
}
lappend header ""

set body {}
set index 0
foreach line $mode_lines {
  if {$index == [lindex $source_at 0]} {
    lappend body {*}[lrange $shared_lines 0 $budget_at-1] {*}$budget_text
  } elseif {$index != [lindex $mode_at 0]} {
    lappend body $line
  }
  incr index
}
# The line that set constraint_mode leaves a blank one at the top.
while {[llength $body] && [string trim [lindex $body 0]] eq ""} { set body [lrange $body 1 end] }

set text [join [concat $header $body] \n]\n
foreach line [split $text \n] {
  if {[is_comment $line]} continue
  if {[regexp {\$|\msource\M|\mproc\M|-reference_pin|at_mean_arrival|mean_clock_arrival} $line]} {
    fail "the written SDC would still hold: $line"
  }
}
set out [open $out_path.tmp w]
puts -nonewline $out $text
close $out
file rename -force $out_path.tmp $out_path
puts "handoff_sdc: wrote $out_path ([llength $evaluated_calls] port delays folded, [llength $dropped_sources] source dropped)"
