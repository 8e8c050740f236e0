set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl

# LIMITS
# From the specification's targets, at SS.
set skew_limit 80.0
set insertion_limit 350.0
set limited_clocks {core_clk sample_clk}
set clocks [expr {[info exists ::env(CLOCK_REPORT_CLOCKS)] ? $::env(CLOCK_REPORT_CLOCKS) : {core_clk sample_clk ring_clk}}]

# LIBRARIES AND LAYOUT
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_flavors {
  set flavor [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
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

if {[llength $failures]} {
  foreach failure $failures {
    puts "clock_report: FAIL $failure"
  }
  exit 1
}
puts "clock_report: PASS"
exit 0
