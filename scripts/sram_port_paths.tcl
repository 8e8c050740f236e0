source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

# SRAM TO PORT PATHS
# One mode's committed constraints on the routed netlist: no timed path may run from an input port
# to an SRAM pin, nor from an SRAM pin to an output port. The SRAMs have only a typical view, so a
# port arc of the hand-off Liberty that passed through one would rest on an estimate. The ports in
# the SRAMs' combinational cones are found first, through every arc; the mode's timed search, which
# includes unconstrained paths, then decides for each of them. A search from the SRAMs' register
# side shows that the timer reaches their pins at all, so that an empty answer cannot come from an
# unlinked or untimed macro.

set corner [string toupper [handoff_env SRAM_PATHS_CORNER SS]]
set session [file normalize [handoff_env SRAM_PATHS_SESSION]]
set sdc [file normalize [handoff_env SRAM_PATHS_SDC]]
set expected [handoff_env SRAM_PATHS_EXPECTED 12]
set report_file [handoff_env SRAM_PATHS_REPORT /dev/null]

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# The names of the paths that a search finds, as "start -> SRAM pin -> end", for every path it returns.
# The timer lists a path's pins from its end back to its start.
proc path_names {paths} {
  set names {}
  foreach end $paths {
    set pins [lmap pin [[$end path] pins] {get_full_name $pin}]
    set through [lmap pin $pins {expr {[dict exists $::sram_pin_names $pin] ? $pin : [continue]}}]
    set steps {}
    foreach step [concat [list [lindex $pins end]] [lreverse $through] [list [lindex $pins 0]]] {
      if {$step ne [lindex $steps end]} { lappend steps $step }
    }
    lappend names [join $steps { -> }]
  }
  return $names
}

suppress_message STA 1212
suppress_message STA 1010

if {[catch {
  if {$corner ni {SS FF}} {
    error "SRAM_PATHS_CORNER must be SS or FF, not '$corner'"
  }
  handoff_read_libraries $corner $session/liberty
  handoff_read_design
  handoff_read_committed $sdc
  puts "sram_port_paths: corner $corner, constraints [file tail $sdc]"

  # SRAMS AND THEIR PINS
  set srams [get_cells -quiet -hierarchical -filter "ref_name == $::sram_master" *]
  if {[llength $srams] != $expected} {
    fail "found [llength $srams] $::sram_master instances, $expected expected"
  }
  set sram_inputs {}
  set sram_outputs {}
  foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
      set direction [get_property $pin direction]
      if {$direction eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
        lappend sram_inputs $pin
      } elseif {$direction eq "output"} {
        lappend sram_outputs $pin
      }
    }
  }
  set ::sram_pin_names {}
  foreach pin [concat $sram_inputs $sram_outputs] {
    dict set ::sram_pin_names [get_full_name $pin] 1
  }
  puts "sram_port_paths: [llength $srams] SRAMs, [llength $sram_inputs] input pins besides the clock,\
    [llength $sram_outputs] output pins"
  if {![llength $sram_inputs] || ![llength $sram_outputs]} {
    fail "the SRAMs show no input or no output pins"
  }

  set found {}
  set cut {}
  if {[llength $srams] && [llength $sram_inputs] && [llength $sram_outputs]} {
    # CONES
    # The ports in the combinational fan-in of the SRAMs' inputs and the fan-out of their outputs,
    # through every arc, disabled or held constant ones too. A search from all ports at once crawled
    # for over 20 minutes in capture and shift; the cones take a second.
    set starts [get_fanin -to $sram_inputs -startpoints_only -flat -trace_arcs all]
    set ends [get_fanout -from $sram_outputs -endpoints_only -flat -trace_arcs all]
    if {![llength $starts] || ![llength $ends]} {
      fail "the SRAMs' fan-in ([llength $starts] startpoints) or fan-out ([llength $ends] endpoints) is empty"
    }
    set in_ports [lsort -unique [lmap pin $starts {expr {[$pin is_top_level_port] ? [get_full_name $pin] : [continue]}}]]
    set out_ports [lsort -unique [lmap pin $ends {expr {[$pin is_top_level_port] ? [get_full_name $pin] : [continue]}}]]
    puts "sram_port_paths: fan-in of the SRAM inputs: [llength $starts] startpoints, [llength $in_ports] of them\
      ports; fan-out of the SRAM outputs: [llength $ends] endpoints, [llength $out_ports] of them ports"

    # The timer must reach the SRAMs from their own registers, or the mode's searches mean nothing.
    if {![llength [sta::find_timing_paths -to $sram_inputs -path_delay max -group_path_count 1 \
        -endpoint_path_count 1]]} {
      fail "no timed path ends at an SRAM input"
    }
    if {![llength [sta::find_timing_paths -through $sram_outputs -path_delay max -group_path_count 1 \
        -endpoint_path_count 1]]} {
      fail "no timed path runs from an SRAM output"
    }

    # TIMED PATHS
    # For each port in a cone, the mode's paths, unconstrained ones included; a port whose paths the
    # mode's case analysis or false paths remove is listed as cut. A search frees the paths of the
    # one before, so each one's names are taken at once.
    foreach port $in_ports {
      set names {}
      foreach side {max min} {
        lappend names {*}[path_names [sta::find_timing_paths -from [get_ports $port] -to $sram_inputs \
          -unconstrained -path_delay $side -group_path_count 10000 -endpoint_path_count 1]]
      }
      if {[llength $names]} {
        foreach name [lsort -unique $names] { lappend found "input port to SRAM pin $name" }
      } else {
        lappend cut "input $port"
      }
    }
    foreach port $out_ports {
      set names {}
      foreach side {max min} {
        lappend names {*}[path_names [sta::find_timing_paths -through $sram_outputs -to [get_ports $port] \
          -unconstrained -path_delay $side -group_path_count 10000 -endpoint_path_count 1]]
      }
      if {[llength $names]} {
        foreach name [lsort -unique $names] { lappend found "SRAM pin to output port $name" }
      } else {
        lappend cut "output $port"
      }
    }
    set found [lsort -unique $found]
    foreach port $cut {
      puts "sram_port_paths: $port reaches an SRAM pin only through arcs that the mode removes"
    }
  }
  foreach path $found {
    fail $path
  }

  # REPORT
  set out [open $report_file w]
  puts $out "[llength $found] paths between a port and an SRAM pin"
  foreach path $found {
    puts $out $path
  }
  close $out
} message]} {
  fail "error: [lindex [split $message \n] 0]"
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "sram_port_paths: FAIL $failure"
  }
  if {[llength $failures] > 50} {
    puts "sram_port_paths: FAIL and [expr {[llength $failures] - 50}] more"
  }
  exit 1
}
puts "sram_port_paths: PASS $corner [file tail $sdc], no path between a port and an SRAM pin"
exit 0
