source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

set choice_path [handoff_env WORST_PATHS_CHOICE]
set out_path [file normalize [handoff_env WORST_PATHS_OUT]]
set layout [handoff_env WORST_PATHS_LAYOUT]
set session [file normalize [handoff_env HANDOFF_SESSION]]

# PATH CHOSEN
# One line from scripts/worst_paths.py: check, mode, corner, startpoint and endpoint.
set in [open $choice_path]
set choice [string trim [read $in]]
close $in
if {[llength $choice] != 5} { error "worst_paths: $choice_path holds no path: $choice" }
lassign $choice check mode corner start end
set side [dict get {setup max hold min} $check]

# The DEF escapes the brackets in its instance names and sign-off prints them bare, so both forms are tried.
proc find_one {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [get_$kind -quiet $candidate]
    if {[llength $found] == 1} { return $found }
  }
  error "worst_paths: no single $kind named $name"
}

# A register pin starts the path at its instance and passes its output pin.
proc path_ends {start end} {
  if {[string first / $start] >= 0} {
    set from [list -from [find_one cells [file dirname $start]] -through [find_one pins $start]]
  } else {
    # report_checks -from an input port never ended in capture mode, where test inputs are timed
    # against a clock pin's arrival. The endpoint alone is asked for, and the report's startpoint
    # must then be the port, which worst_paths.py checks.
    find_one ports $start
    set from {}
  }
  if {[string first / $end] >= 0} {
    lappend from -to [find_one pins $end]
  } else {
    lappend from -to [find_one ports $end]
  }
  return $from
}

# SESSION
set ::env(HANDOFF_DEF) $layout/final.def
set ::env(HANDOFF_SPEF) $layout/final_$corner.spef
handoff_read_libraries $corner $session/liberty
handoff_read_design
handoff_read_parasitics
handoff_read_committed $root_dir/constraints/$mode.sdc
set_cmd_units -time ns -capacitance fF -resistance kohm

set ends [path_ends $start $end]
set options [list -path_delay $side {*}$ends -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 4]

# REPORTS
# The path as sign-off times it, then again with every derate set back to 1, which shows what the
# 5% OCV and the SRAMs' 10% cost it.
set out [open $out_path.tmp w]
puts $out "worst_paths: $check $mode [string toupper $corner] $start to $end"
with_output_to_variable text [list report_checks {*}$options]
puts $out "worst_paths: derated\n$text"
unset_timing_derate
with_output_to_variable text [list report_checks {*}$options]
puts $out "worst_paths: no derates\n$text"
close $out
file rename -force $out_path.tmp $out_path
puts "worst_paths: wrote $out_path"
