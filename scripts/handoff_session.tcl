set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl

# Each Liberty warning about a timing group on an output port (ASAP7's SIMPLE cells) would fill the log.
suppress_message STA 1212

proc handoff_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "handoff: set $name"
}

# LIBRARIES
# The kit's Liberty for one corner, as flow/views.tcl reads it, and the SRAM's. In the kit's clock gates a
# falling-only CLK to GCLK arc carries the condition "(ENA) + (!ENA * SE)". OpenSTA then disables the
# unconditional arc beside it, so a gate held open by SE passes no rising edge and every register behind
# an OCC goes unclocked. Sign-off mends its copies the same way: the condition is dropped, in a copy
# of the file in the session's folder.
proc handoff_read_libraries {corner folder} {
  set tag [string toupper $corner]
  set lib_dir $::platform_dir/lib/NLDM
  file mkdir $folder
  foreach vt $::vt_flavors {
    set flavor [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty [handoff_mended_gates $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib $folder]
  }
  read_liberty $lib_dir/$::sram_master.lib
}

proc handoff_mended_gates {path folder} {
  set in [open $path]
  set text [read $in]
  close $in
  set gates [regexp -all {\n\s*cell \(ICG} $text]
  set count [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {$gates && $count != $gates} {
    error "handoff: $path has $gates clock gates but $count conditional CLK to GCLK arcs; check the mend"
  }
  if {!$count} { return $path }
  set copy $folder/[file tail $path]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

# LAYOUT
# The routed DEF, or a netlist with its top; the timer needs the kit's LEF for either.
proc handoff_read_design {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform_dir/lef/$::sram_master.lef
  if {[info exists ::env(HANDOFF_DEF)] && $::env(HANDOFF_DEF) ne ""} {
    read_def $::env(HANDOFF_DEF)
  } else {
    read_verilog [handoff_env HANDOFF_NETLIST]
    link_design [handoff_env HANDOFF_TOP $::design]
  }
}

proc handoff_read_parasitics {} {
  if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
  }
}

# SIGN-OFF'S SETTINGS
# After the SDC, as sign-off applies them: every clock propagated, on-chip variation, and the
# recovery, removal and clock gating checks.
proc handoff_signoff_settings {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# The committed SDC, read as sign-off reads it: with the tree built, sourced from the project's root
# (it sources /opt/signoff/sdc.tcl and finds clocks_interfaces.tcl beside itself), then sign-off's
# settings. An SDC that asks for an arrival leaves each net's reduced model behind, which a later
# set_load does not reach, so the parasitics are read again, as sign-off does.
proc handoff_read_committed {sdc} {
  set ::clock_tree_built 1
  set here [pwd]
  set sdc [file normalize $sdc]
  cd $::root_dir
  uplevel #0 [list source $sdc]
  cd $here
  handoff_signoff_settings
  handoff_read_parasitics
}

# PORT PATHS
# The worst setup (max) and hold (min) slack of the paths from each input port other than clocks, and of
# the paths to each output port, in the session's time unit. A port's pin starts or ends every path
# through it, so its slack is that of its worst path; a search of the paths from each input instead
# crawls for minutes in capture and shift. A port without a timed path has no figure; one that case
# analysis holds constant reads 0 there, and is left out too.
proc handoff_port_figures {} {
  report_checks -path_delay min_max > /dev/null
  set figures {}
  foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
    foreach port $ports {
      set pin [sta::get_port_pin $port]
      if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
      foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} continue
        dict set figures [list $direction [get_full_name $port] $side] $slack
      }
    }
  }
  return $figures
}

# {in-setup out-setup in-hold out-hold}, each the worst over the ports, or "-" where none is timed.
proc handoff_worst_figures {figures} {
  set result {}
  foreach side {max min} {
    foreach direction {in out} {
      set worst -
      dict for {key slack} $figures {
        lassign $key kind port key_side
        if {$kind ne $direction || $key_side ne $side} continue
        if {$worst eq "-" || $slack < $worst} { set worst $slack }
      }
      lappend result $worst
    }
  }
  return $result
}
