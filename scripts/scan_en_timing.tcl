source [file join [file dirname [file normalize [info script]]] handoff_session.tcl]

set corner [string toupper [handoff_env SCAN_EN_CORNER]]
set session [file normalize [handoff_env SCAN_EN_SESSION]]
set sdc [file normalize [handoff_env SCAN_EN_SDC $root_dir/constraints/shift.sdc]]
set free_sdc [file normalize [handoff_env SCAN_EN_FREE $root_dir/constraints/scan_en.tcl]]
set select_sdc [file normalize [handoff_env SCAN_EN_SELECT $root_dir/constraints/occ_select.tcl]]
set report_file [handoff_env SCAN_EN_REPORT /dev/null]

set failures {}
proc fail {text} {
  lappend ::failures $text
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# The worst path to a set of pins, for one side: {slack endpoint data required latency}, with the
# clock's latency at the endpoint, or an empty list when the timer finds none. The search names no
# startpoint, because a search from scan_en filters the arrivals of the whole layout again and took
# minutes a call; the report of the worst path must then start at scan_en.
proc worst_path {pins side} {
  set ends [sta::find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    set slack [$end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e-6} {
      fail "[get_full_name [$end pin]] $side: no finite slack ($slack)"
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]] [$end data_arrival_time] \
        [$end data_required_time] [$end target_clk_delay]]
    }
  }
  if {$worst ne ""} {
    sta::redirect_string_begin
    report_checks -to [get_pins [lindex $worst 1]] -path_delay $side -digits 2
    set text [sta::redirect_string_end]
    if {![regexp -line {^Startpoint: (\S+)} $text -> start] || $start ne "scan_en"} {
      fail "[lindex $worst 1] $side: the worst path does not start at scan_en"
    }
    # A latch that borrows time reports slack 0 against its opening edge, so the margin to the
    # closing edge is taken from the borrowing that the report lists.
    if {[regexp -line {^max time borrow\s+(-?[0-9.]+)} $text -> most] &&
        [regexp -line {^actual time borrow\s+(-?[0-9.]+)} $text -> used]} {
      set margin [expr {[lindex $worst 0] + ($most - $used) * 1e-12}]
      set worst [lreplace $worst 0 0 $margin]
      lset worst 3 [expr {[lindex $worst 2] + $margin}]
    }
  }
  return $worst
}

# The worst path to one mux select pin, for one side, as worst_path gives it. It must be the data check
# against test_clk at the mux, and pass through the select latch's output, which launches it when the
# latch opens, or passes on a scan_en that arrives while it is open.
proc select_path {pin side latch_output} {
  set ends [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set name [get_full_name $pin]
  if {[llength $ends] != 1} {
    fail "$name $side: [llength $ends] timed paths, one expected"
    return {}
  }
  set end [lindex $ends 0]
  set slack [$end slack]
  if {![$end is_data_check]} {
    fail "$name $side: the worst path ends in no data check"
    return {}
  }
  if {![string is double -strict $slack] || abs($slack) > 1e-6} {
    fail "$name $side: no finite slack ($slack)"
    return {}
  }
  set pins [lmap step [[$end path] pins] {get_full_name $step}]
  if {$latch_output ni $pins} {
    fail "$name $side: the worst path does not pass $latch_output"
    return {}
  }
  return [list $slack $name [$end data_arrival_time] [$end data_required_time] [$end target_clk_delay]]
}

# CHECK LINES
set lines {}
proc check_line {endpoint role slack data required latency} {
  lappend ::lines [format "%-44s %-6s %9s %9s %9s %9s" $endpoint $role [ps $slack] [ps $data] [ps $required] \
    [ps $latency]]
  if {$slack < 0} {
    fail "$endpoint $role: slack [ps $slack] ps (data [ps $data] ps, required [ps $required] ps,\
      clock latency [ps $latency] ps)"
  }
}

suppress_message STA 1212
suppress_message STA 1010

if {[catch {
  if {$corner ni {SS FF}} {
    error "SCAN_EN_CORNER must be SS or FF, not '$corner'"
  }

  # LIBRARIES AND LAYOUT
  handoff_read_libraries $corner $session/liberty
  handoff_read_design
  handoff_read_parasitics

  # CONSTRAINTS
  handoff_read_committed $sdc
  source $free_sdc

  puts "scan_en_timing: corner $corner, constraints [file tail $sdc] and [file tail $free_sdc]"
  foreach port {test_mode scan_en} {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    puts "scan_en_timing: case analysis $port=[expr {$value in {0 1} ? $value : {none}}]"
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] in {0 1}} {
    fail "scan_en is still held by case analysis"
  }

  # SELECT LATCHES
  set latches [get_cells -quiet -filter "ref_name =~ DLL*" *u_select_latch]
  if {[llength $latches] != 2} {
    fail "found [llength $latches] select latches (DLL* cells named *u_select_latch), two expected"
  }
  foreach latch $latches {
    set name [get_full_name $latch]
    set output [get_pins $name/Q]
    if {[sta::pin_case_logic_value $output] ne "1"} {
      fail "$name/Q is not held at 1, so the clock muxes may not pass test_clk"
    }
    foreach {side role} {max setup min hold} {
      set worst [worst_path [get_pins $name/D] $side]
      if {$worst eq ""} {
        fail "$name/D $role: no path from scan_en"
        continue
      }
      lassign $worst slack endpoint data required latency
      check_line $endpoint $role $slack $data $required $latency
    }
  }

  # SCAN ENABLES
  # Every scan flop whose clock pin sees test_clk.
  set enables {}
  foreach pin [get_pins -quiet -hierarchical */SE -filter "direction == input"] {
    set cell [$pin instance]
    if {![string match SDF* [get_property $cell ref_name]]} continue
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    if {"test_clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
      lappend enables $pin
    }
  }
  # Spare scan flops have every input tied, and join a chain only in a metal-only change.
  set scan_flops 0
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *] {
    if {![string match spare_* [get_full_name $cell]]} {
      incr scan_flops
    }
  }
  puts "scan_en_timing: $scan_flops scan flops, [llength $enables] of them clocked by test_clk"
  if {![llength $enables] || [llength $enables] != $scan_flops} {
    fail "[llength $enables] of $scan_flops scan flops are clocked by test_clk"
  }
  foreach {side role} {max setup min hold} {
    set worst [worst_path $enables $side]
    if {$worst eq ""} {
      fail "scan enables $role: no path from scan_en"
      continue
    }
    lassign $worst slack endpoint data required latency
    check_line $endpoint $role $slack $data $required $latency
  }
  set held 0
  foreach pin $enables {
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
      incr held
    }
  }
  if {$held} {
    fail "$held scan enable pins are still held constant"
  }

  # REPORT
  set out [open $report_file w]
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -to [concat [get_pins -of_objects $latches -filter "lib_pin_name == D"] \
      $enables] -path_delay $side -format full_clock_expanded -group_path_count 3 -endpoint_path_count 1 -digits 2
    puts $out [sta::redirect_string_end]
  }
  close $out

  # LATCH TO MUX SELECT
  # With the latch outputs freed (constraints/occ_select.tcl), each select's change at its mux's B2
  # and, through the inverter, A2: setup against test_clk's next rise at the mux's B1, hold against
  # the fall there that opened the latch. Freed latches let both clocks through the muxes, so this
  # part comes after the others, and its paths are added to the report.
  source $select_sdc
  set select_pins {}
  foreach latch $latches {
    set name [get_full_name $latch]
    set occ [regsub {\.u_select_latch$} $name {}]
    if {[sta::pin_case_logic_value [get_pins $name/Q]] in {0 1}} {
      fail "$name/Q is still held constant, so its path to the mux is not timed"
    }
    foreach pin {B2 A2} {
      set select [get_pins -quiet $occ.u_mux.u_mux/$pin]
      if {![llength $select]} {
        fail "$occ.u_mux.u_mux/$pin: no such mux select pin"
        continue
      }
      lappend select_pins $select
      foreach {side role} {max setup min hold} {
        set worst [select_path $select $side $name/Q]
        if {$worst eq ""} continue
        lassign $worst slack endpoint data required latency
        check_line $endpoint $role $slack $data $required $latency
      }
    }
  }
  if {[llength $select_pins]} {
    set out [open $report_file a]
    foreach side {max min} {
      sta::redirect_string_begin
      report_checks -to $select_pins -path_delay $side -format full_clock_expanded -group_path_count 4 \
        -endpoint_path_count 1 -digits 2
      puts $out [sta::redirect_string_end]
    }
    close $out
  }
} message]} {
  fail "error: [lindex [split $message \n] 0]"
}

if {[llength $lines]} {
  puts [format "%-44s %-6s %9s %9s %9s %9s" endpoint check slack data required latency]
  foreach line $lines {
    puts $line
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "scan_en_timing: FAIL $failure"
  }
  exit 1
}
puts "scan_en_timing: PASS $corner, [llength $lines] checks met, times in ps"
exit 0
