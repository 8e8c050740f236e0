set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set corner [string toupper [env_or OCC_GATING_CORNER ""]]
set occs [env_or OCC_GATING_OCCS {u_core_occ u_sample_occ}]
set muxes [env_or OCC_GATING_MUXES {u_ring_mux}]
set report_file [env_or OCC_GATING_REPORT ""]

set failures {}
proc fail {text} {
  lappend ::failures $text
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc name {object} {
  get_full_name $object
}

# The timer's iterators, as lists.
proc all {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc clock_names {pin} {
  lsort [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc constant {pin} {
  set value [sta::pin_sim_logic_value $pin]
  expr {$value in {0 1} ? $value : ""}
}

# Where a constant comes from: the case analysis or tie cells behind it, through the gates that
# pass it on. Each constant input of a gate is followed, whether or not it decides the output.
proc constant_sources {pin} {
  set cases {}
  set others {}
  set seen [dict create $pin 1]
  set queue [list $pin]
  while {[llength $queue] && [llength $cases] + [llength $others] < 4} {
    set queue [lassign $queue pin]
    set case [sta::pin_case_logic_value $pin]
    if {$case in {0 1}} {
      lappend cases "[name $pin]=$case"
      continue
    }
    set inputs {}
    foreach vertex [$pin vertices] {
      foreach edge [all [$vertex in_edge_iterator]] {
        set from [$edge from_pin]
        if {[constant $from] ne "" && ![dict exists $seen $from]} {
          dict set seen $from 1
          lappend inputs $from
        }
      }
    }
    if {![llength $inputs]} {
      set cell [expr {[$pin is_top_level_port] ? "" : " ([get_property [$pin instance] ref_name])"}]
      lappend others "[name $pin]=[constant $pin]$cell"
    }
    lappend queue {*}$inputs
  }
  set sources {}
  if {[llength $cases]} {
    lappend sources "case analysis [join [lsort -unique $cases] {, }]"
  }
  if {[llength $others]} {
    lappend sources "held by [join [lsort -unique $others] {, }]"
  }
  join $sources "; "
}

# The worst path per clock to a pin, for one side, with its check role.
proc ends_at {pin side} {
  set found {}
  foreach end [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 100 \
                 -endpoint_path_count 1] {
    if {[name [$end pin]] ne [name $pin]} {
      fail "[name $pin]: the timer's path ends at [name [$end pin]]"
      continue
    }
    set clock [$end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
    set slack [$end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e-6} {
      fail "[name $pin]: no finite slack in the timer's [$end check_role] path ($slack)"
      continue
    }
    lappend found [list [$end check_role] $clock_name $slack]
  }
  return $found
}

# CHECK LINES
set lines {}
set timed 0
set disabled 0
set worst {}
proc check_line {occ pin check clock result} {
  lappend ::lines [format "%-13s %-34s %-19s %-11s %s" $occ $pin $check $clock $result]
}
proc timed_line {occ pin check clock slack} {
  incr ::timed
  if {$::worst eq "" || $slack < [lindex $::worst 0]} {
    set ::worst [list $slack $occ $pin $check $clock]
  }
  check_line $occ $pin $check $clock [format %9s [ps $slack]]
  if {$slack < 0} {
    fail "$occ $pin $check $clock: slack [ps $slack] ps"
  }
}
proc disabled_line {occ pin check clock reason} {
  incr ::disabled
  check_line $occ $pin $check $clock "  disabled: $reason"
}

# The library's checks at a cell: each timing check edge between two of its pins. Returns
# {pin role related} triples of timer objects.
proc library_checks {cell} {
  set checks {}
  foreach pin [get_pins -of_objects $cell] {
    foreach vertex [$pin vertices] {
      foreach edge [all [$vertex out_edge_iterator]] {
        set role [$edge role]
        if {$role ni {setup hold recovery removal}} continue
        set key [list [name [$edge to_pin]] $role]
        if {![dict exists $checks $key]} {
          dict set checks $key [list [$edge to_pin] $role [$edge from_pin]]
        }
      }
    }
  }
  set order {setup 0 hold 1 recovery 2 removal 3}
  set keys [lsort -command [list apply {{order a b} {
    set by_pin [string compare [lindex $a 0] [lindex $b 0]]
    expr {$by_pin ? $by_pin : [dict get $order [lindex $a 1]] - [dict get $order [lindex $b 1]]}
  }} $order] [dict keys $checks]]
  lmap key $keys {dict get $checks $key}
}

# Reports each library check at a cell. The checks named in required must be timed.
proc cell_checks {occ cell required} {
  set checks [library_checks $cell]
  if {![llength $checks]} {
    fail "$occ: the timer holds no timing check at [name $cell]"
  }
  foreach check $checks {
    lassign $check pin role related
    set pin_name [name $pin]
    set related_name [name $related]
    set side [expr {$role in {setup recovery} ? "max" : "min"}]
    set ends [lsearch -all -inline -index 0 [ends_at $pin $side] $role]
    set clocks [clock_names $related]
    set clock_text [expr {[llength $clocks] ? [join $clocks ,] : "-"}]
    set short [get_name $pin]
    if {[llength $ends]} {
      foreach end $ends {
        lassign $end role clock slack
        timed_line $occ $pin_name $role $clock $slack
      }
    } elseif {[constant $pin] ne ""} {
      disabled_line $occ $pin_name $role $clock_text \
        "$short constant [constant $pin] ([constant_sources $pin])"
    } elseif {[constant $related] ne ""} {
      disabled_line $occ $pin_name $role $clock_text \
        "[get_name $related] constant [constant $related] ([constant_sources $related])"
    } elseif {![llength $clocks]} {
      disabled_line $occ $pin_name $role - "no clock reaches [get_name $related]"
    } else {
      fail "$occ $pin_name $role: the timer reports no path, and $short is not constant"
      check_line $occ $pin_name $role $clock_text "  MISSING: no path, $short not constant"
    }
    if {[list $short $role] in $required && ![llength $ends]} {
      fail "$occ $pin_name $role: no timed check at the gate's enable"
    }
  }
  foreach need $required {
    if {[lsearch -exact [lmap check $checks {list [get_name [lindex $check 0]] [lindex $check 1]}] $need] < 0} {
      fail "$occ [name $cell]: the library has no [lindex $need 1] check at [lindex $need 0]"
    }
  }
}

# Reports the clock-gating checks that the timer infers at a mux's AO22, one pair of inputs after
# the other: A1 gated by A2, B1 gated by B2. A pair without an inferred check must have its gating
# input held by a constant.
proc mux_checks {occ cell} {
  set cell_name [name $cell]
  set ends {}
  foreach side {max min} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach end [ends_at $pin $side] {
        lassign $end role clock slack
        if {$role ni {{clock gating setup} {clock gating hold}}} {
          fail "$occ [name $pin]: the timer reports a $role check at a mux input"
          continue
        }
        lappend ends [list [name $pin] $role $clock $slack]
      }
    }
  }
  foreach end $ends {
    lassign $end pin_name role clock slack
    timed_line $occ $pin_name [string map {{clock gating} clock-gating} $role] $clock $slack
  }
  set passes {}
  foreach {clock_pin gate_pin} {A1 A2 B1 B2} {
    set clock [get_pins $cell_name/$clock_pin]
    set gate [get_pins $cell_name/$gate_pin]
    set clocks [clock_names $clock]
    set clock_text [expr {[llength $clocks] ? [join $clocks ,] : "-"}]
    set value [constant $gate]
    if {$value eq "1"} {
      lappend passes "$clock_pin ($clock_text)"
    }
    foreach role {setup hold} {
      set check "clock-gating $role"
      if {[lsearch -index 1 $ends "clock gating $role"] >= 0} continue
      if {$value ne ""} {
        set effect [expr {$value ? "$clock_pin passes" : "$clock_pin blocked"}]
        disabled_line $occ $cell_name/$gate_pin $check $clock_text \
          "$gate_pin constant $value ([constant_sources $gate]), so $effect"
      } elseif {![llength $clocks]} {
        disabled_line $occ $cell_name/$gate_pin $check - "no clock reaches $clock_pin"
      } else {
        fail "$occ $cell_name/$gate_pin $check: no clock-gating check reported and $gate_pin is not constant"
        check_line $occ $cell_name/$gate_pin $check $clock_text "  MISSING: no check, $gate_pin not constant"
      }
    }
  }
  return [join $passes " and "]
}

# The one cell of a kind below an instance of the RTL, found by its library cell.
proc find_one {instance pattern what} {
  set cells [get_cells -quiet -filter "ref_name =~ $pattern" $instance.*]
  if {[llength $cells] != 1} {
    fail "$instance: found [llength $cells] $what cells ($pattern), one expected"
    return {}
  }
  return [lindex $cells 0]
}

# Liberty's output-pin timing groups, and the clocks without a common period, whose crossings the
# mode bounds by path exceptions.
suppress_message STA 1212
suppress_message STA 1010

if {[catch {
  if {$corner ni {SS FF}} {
    error "OCC_GATING_CORNER must be SS or FF, not '$corner'"
  }

  # LIBRARIES AND LAYOUT
  # As flow/views.tcl reads them.
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $vt_flavors {
    set flavor [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/$sram_master.lib
  if {[info exists ::env(OCC_GATING_DB)]} {
    read_db $::env(OCC_GATING_DB)
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavors {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$sram_master.lef
    if {[info exists ::env(OCC_GATING_DEF)]} {
      read_def $::env(OCC_GATING_DEF)
    } else {
      read_verilog $::env(OCC_GATING_NETLIST)
      link_design $::env(OCC_GATING_TOP)
    }
  }
  if {[info exists ::env(OCC_GATING_SPEF)]} {
    read_spef $::env(OCC_GATING_SPEF)
  }

  # CONSTRAINTS
  # As the sign-off reads them: after the tree, clocks propagated, with the clock-gating checks
  # that the timer infers at plain gates.
  set ::clock_tree_built 1
  read_sdc $::env(OCC_GATING_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_gated_clk_checks_enabled 1

  # GATES AND MUXES
  set gates {}
  set latches {}
  set mux_cells {}
  foreach occ $occs {
    set gate [find_one $occ.u_gate ICG* "clock gate"]
    if {$gate ne ""} {
      dict set gates $occ $gate
    }
    set mux [find_one $occ.u_mux AO22* "clock mux"]
    if {$mux ne ""} {
      dict lappend mux_cells $occ $mux
    }
    set latch [get_cells -quiet -filter "ref_name =~ DLL*" $occ.u_select_latch]
    if {[llength $latch] == 1} {
      dict set latches $occ $latch
    }
  }
  foreach mux $muxes {
    set cell [find_one $mux AO22* "clock mux"]
    if {$cell ne ""} {
      dict lappend mux_cells $mux $cell
    }
  }

  puts "occ_gating: corner $corner, constraints [file tail $::env(OCC_GATING_SDC)]"
  foreach port {test_mode scan_en} {
    foreach object [get_ports -quiet $port] {
      set value [sta::pin_case_logic_value [sta::get_port_pin $object]]
      puts "occ_gating: case analysis $port=[expr {$value in {0 1} ? $value : {none}}]"
    }
  }

  # CHECKS
  dict for {occ gate} $gates {
    puts "occ_gating: $occ clock gate [name $gate] ([get_property $gate ref_name]), CLK clocked by\
      [join [clock_names [get_pins [name $gate]/CLK]] ,]"
    cell_checks $occ $gate {{ENA setup} {ENA hold}}
  }
  dict for {occ latch} $latches {
    cell_checks $occ $latch {}
  }
  set selected {}
  dict for {owner cells} $mux_cells {
    foreach cell $cells {
      set passes [mux_checks $owner $cell]
      lappend selected "occ_gating: $owner clock mux [name $cell] ([get_property $cell ref_name])\
        passes [expr {$passes eq "" ? "no clock" : $passes}]"
    }
  }
  foreach line $selected {
    puts $line
  }

  # WHOLE DESIGN
  # The timer's own list of clock-gating checks, which names any inferred gate, an OCC's mux among
  # them.
  sta::redirect_string_begin
  report_check_types -clock_gating_setup -clock_gating_hold -verbose -digits 2
  set gating_text [sta::redirect_string_end]
  set gating_paths [regexp -all -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} $gating_text]
  if {!$gating_paths && ![string match "*No paths found*" $gating_text]} {
    fail "cannot read report_check_types -clock_gating_setup -clock_gating_hold"
  }
  if {[regexp {slack \(VIOLATED\)} $gating_text]} {
    fail "report_check_types lists a violated clock-gating check"
  }
  set gating_in_design "$gating_paths clock-gating check path(s)"

  if {$report_file ne ""} {
    set out [open $report_file w]
    foreach gate [dict values $gates] {
      foreach side {max min} {
        sta::redirect_string_begin
        report_checks -to [get_pins [name $gate]/ENA] -path_delay $side -format full_clock_expanded \
          -group_path_count 100 -endpoint_path_count 1 -digits 2
        puts $out [sta::redirect_string_end]
      }
    }
    puts $out "report_check_types -clock_gating_setup -clock_gating_hold:"
    puts $out $gating_text
    close $out
  }
} message]} {
  fail "error: [lindex [split $message \n] 0]"
}

if {[llength $lines]} {
  puts [format "%-13s %-34s %-19s %-11s %s" occ pin check clock "slack (ps)"]
  foreach line $lines {
    puts $line
  }
}
if {[info exists gating_in_design]} {
  puts "occ_gating: the timer's clock-gating report for the whole design: $gating_in_design"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "occ_gating: FAIL $failure"
  }
  exit 1
}
lassign $worst slack occ pin check clock
puts "occ_gating: PASS $corner, $timed timed checks met, worst [ps $slack] ps ($occ $pin $check),\
  $disabled disabled by constants"
exit 0
