set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl

# LIMITS
# From the specification's targets, at SS. The root slew limits hold at every corner, and the
# clock-pin limit of sign-off (60 ps at TT) is taken here at the corner that is read.
set skew_limit 80.0
set insertion_limit 350.0
set first_gate_slew_limit 50.0
set root_slew_limit 60.0
set corner [string toupper [expr {[info exists ::env(CLOCK_REPORT_CORNER)] ? $::env(CLOCK_REPORT_CORNER) : "ss"}]]
set limited_clocks {core_clk sample_clk}
set clocks [expr {[info exists ::env(CLOCK_REPORT_CLOCKS)] ? $::env(CLOCK_REPORT_CLOCKS) : {core_clk sample_clk ring_clk}}]

# LIBRARIES AND LAYOUT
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
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
if {[info exists ::env(CLOCK_REPORT_DEF)]} {
  read_def $::env(CLOCK_REPORT_DEF)
} else {
  read_verilog $::env(CLOCK_REPORT_NETLIST)
  link_design $::env(CLOCK_REPORT_TOP)
}
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
}
set block [ord::get_db_block]

# CLOCK SELECTION
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as the
# mode's case analysis on test_mode does, and the tree behind it would go
# untimed. The mode pins are freed and each mux is held at its pins instead.
foreach port {test_mode scan_en} {
  catch {unset_case_analysis [get_ports -quiet $port]}
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet *u_select_latch] -filter "direction == output"] {
  catch {unset_case_analysis $pin}
}

# Follows a clock from its port, through buffers and the OCC's gate, to its
# mux. Returns the gate, the mux, the mux input that the clock takes and the
# net behind the mux.
proc clock_root {port_name} {
  set queue [list [[$::block findBTerm $port_name] getNet]]
  set gate {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master_name] && $pin eq "CLK"} {
        set gate $inst
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match AO22* $master_name] && $pin in {A1 B1}} {
        return [list $gate $inst $pin [[$inst findITerm Y] getNet]]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Holds a clock mux so that it passes the input pin A1 or B1.
proc select_input {mux input} {
  set name [$mux getName]
  set enable [string map {1 2} $input]
  set other [expr {$enable eq "A2" ? "B2" : "A2"}]
  set_case_analysis 1 [sta::find_pin $name/$enable]
  set_case_analysis 0 [sta::find_pin $name/$other]
}

# Register and macro clock pins on the tree behind a net, through buffers
# and inverters, as timer pins.
proc tree_sinks {net} {
  set flops {}
  set macros {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $::register_pin_of $iterm]} {
        if {[$master isBlock]} {
          lappend macros [dict get $::register_pin_of $iterm]
        } else {
          lappend flops [dict get $::register_pin_of $iterm]
        }
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list $flops $macros]
}

# Late arrival of the rising clock edge at a pin; only one clock reaches each
# tree under the selection above.
proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e6} {
    return {}
  }
  return $time
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

# The timer's graph exists only after a first timing update.
report_checks -path_delay max > /dev/null
set register_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set register_pin_of [sta::sta_to_db_pin $pin] $pin
}

set failures {}
set trees {}
foreach clock $clocks {
  set root [clock_root $clock]
  if {$root eq ""} {
    lappend failures "$clock: no clock mux found behind the port"
    continue
  }
  lassign $root gate mux input net
  select_input $mux $input
  dict set trees $clock $root
}

proc finish {} {
  if {[llength $::failures]} {
    foreach failure $::failures {
      puts "clock_report: FAIL $failure"
    }
    exit 1
  }
  puts "clock_report: PASS"
  exit 0
}

# ROOT NETS
# The nets from each clock port through buffers to the first other cells, the OCC's clock inputs
# (its gate and counter flops, the ring mux, or for test_clk the muxes and select latches). Every
# buffer on them must be one that the clock-tree script placed (clkbuf_*), because a repair buffer
# there is unplanned and may sit anywhere on the wire.
proc root_walk {port} {
  set buffers {}
  set ends {}
  set pins {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      lappend pins $name
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend ends $name
      }
    }
  }
  return [list $buffers $ends $pins]
}

proc pin_slew {name} {
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    lappend ::failures "no timed pin $name"
    return 0.0
  }
  return [get_property $pin slew_max]
}

proc root_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    return "-"
  }
  return [format %.1f [get_property $pin arrival_max_rise]]
}

set root_ports $clocks
if {[llength [get_ports -quiet test_clk]] && "test_clk" ni $root_ports} {
  lappend root_ports test_clk
}
puts "root nets at $corner"
puts [format "%-11s %7s %12s %18s %18s" port buffers "worst slew" "port to gate out" "port to mux out"]
set root_lines {}
foreach port $root_ports {
  lassign [root_walk $port] buffers ends pins
  foreach inst $buffers {
    if {![string match clkbuf_* [$inst getName]]} {
      lappend failures "$port: [$inst getName] ([[$inst getMaster] getName]) on the root is not a clock-tree buffer"
    }
  }
  set worst 0.0
  set worst_pin -
  foreach name $pins {
    set slew [pin_slew $name]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  if {$worst > $root_slew_limit} {
    lappend failures [format "%s: slew %.1f ps at %s over %.1f" $port $worst $worst_pin $root_slew_limit]
  }
  foreach name $ends {
    set slew [pin_slew $name]
    lappend root_lines [format "  %-11s %-50s %6.1f" $port $name $slew]
    if {$slew > $first_gate_slew_limit} {
      lappend failures [format "%s: slew %.1f ps at %s over %.1f" $port $slew $name $first_gate_slew_limit]
    }
  }
  set gate_delay -
  set mux_delay -
  if {[dict exists $trees $port]} {
    lassign [dict get $trees $port] gate mux input net
    if {$gate ne ""} {
      set gate_delay [root_arrival [$gate getName]/GCLK]
    }
    set mux_delay [root_arrival [$mux getName]/Y]
  }
  puts [format "%-11s %7d %12.1f %18s %18s" $port [llength $buffers] $worst $gate_delay $mux_delay]
  set tag [string tolower $corner]
  puts "FIGURE clock_root_slew_${port}_${tag}_ps [format %.1f $worst]"
  if {$gate_delay ne "-"} {
    puts "FIGURE clock_root_gate_delay_${port}_${tag}_ps $gate_delay"
  }
}
puts "first gates behind the clock ports, slew (ps)"
puts [join $root_lines "\n"]

# The tree limits are at SS, so another corner reports the roots alone.
if {$corner ne "SS"} {
  finish
}

# FUNCTIONAL CLOCKS
puts [format "%-11s %6s %6s %9s %22s %22s" clock flops skew insertion "from port min/mean/max" "SRAMs min/max"]
set sinks_of {}
dict for {clock tree} $trees {
  lassign $tree gate mux input net
  lassign [tree_sinks $net] flops macros
  dict set sinks_of $clock [list $flops $macros]
  if {![llength $flops]} {
    lappend failures "$clock: no registers behind [$mux getName]"
    continue
  }
  set start_pin [expr {$gate ne "" ? "[$gate getName]/CLK" : "[$mux getName]/$input"}]
  set start [late_arrival [sta::find_pin $start_pin]]
  set latencies {}
  foreach pin $flops {
    set time [late_arrival $pin]
    if {$time eq ""} {
      lappend failures "$clock: no rising edge at [get_full_name $pin]"
      continue
    }
    lappend latencies $time
  }
  if {![llength $latencies] || $start eq ""} {
    lappend failures "$clock: no arrival times"
    continue
  }
  lassign [spread $latencies] low mean high
  set skew [expr {$high - $low}]
  set insertion [expr {$high - $start}]
  set macro_text "-"
  if {[llength $macros]} {
    set macro_times [lmap pin $macros {late_arrival $pin}]
    lassign [spread $macro_times] macro_low macro_mean macro_high
    set macro_text [format "%.1f/%.1f" $macro_low $macro_high]
  }
  puts [format "%-11s %6d %6.1f %9.1f %22s %22s" $clock [llength $latencies] $skew $insertion \
    [format "%.1f/%.1f/%.1f" $low $mean $high] $macro_text]
  puts "FIGURE clock_skew_${clock}_ps [format %.1f $skew]"
  puts "FIGURE clock_insertion_${clock}_ps [format %.1f $insertion]"
  puts "FIGURE clock_latency_${clock}_ps [format %.1f $mean]"
  if {$clock in $limited_clocks} {
    if {$skew > $skew_limit} {
      lappend failures [format "%s: skew %.1f ps over %.1f" $clock $skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
      lappend failures [format "%s: insertion %.1f ps from %s over %.1f" $clock $insertion $start_pin $insertion_limit]
    }
  }
}

# TEST CLOCK
# In shift every mux passes test_clk, which then reaches each tree from its
# own port.
set test_means {}
if {[llength [get_ports -quiet test_clk]]} {
  dict for {clock tree} $trees {
    lassign $tree gate mux input net
    select_input $mux [expr {$input eq "A1" ? "B1" : "A1"}]
  }
  dict for {clock tree} $trees {
    lassign [dict get $sinks_of $clock] flops macros
    set latencies {}
    foreach pin $flops {
      set time [late_arrival $pin]
      if {$time ne ""} {
        lappend latencies $time
      }
    }
    if {[llength $latencies]} {
      lassign [spread $latencies] low mean high
      puts [format "test_clk to the %s tree: from port min/mean/max %.1f/%.1f/%.1f" $clock $low $mean $high]
      puts "FIGURE test_clk_latency_${clock}_ps [format %.1f $mean]"
      lappend test_means $mean
    }
  }
  if {[llength $test_means] > 1} {
    set test_spread [expr {[tcl::mathfunc::max {*}$test_means] - [tcl::mathfunc::min {*}$test_means]}]
    puts [format "test_clk tree means spread by %.1f ps" $test_spread]
    puts "FIGURE test_clk_tree_spread_ps [format %.1f $test_spread]"
  }
}

finish
