set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

set build_dir $::env(FLOW_BUILD)
set view $::env(FLOW_VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# LEF ABSTRACT
if {$view eq "lef"} {
  read_db $build_dir/route.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# LIBERTY
# One corner a session: with both loaded, the fast view took the slow
# clock-to-output and would hide hold misses at the top. Each mode gets
# its own view, from that mode's constraints.
set mode $::env(FLOW_VIEW_MODE)
set tag [dict get {ss SS ff FF} $view]
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_flavors {
  set flavor [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib
read_db $build_dir/route.odb
read_spef $build_dir/final_$view.spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would otherwise count the input driver into every arc,
# which the top's own driver then counts again.
set sdc_dir [file dirname [file normalize $::env(FLOW_SDC)]]
set copy_dir $view_dir/constraints_${mode}_$view
file mkdir $copy_dir
foreach path [glob -directory $sdc_dir *] {
  set source [open $path]
  set target [open $copy_dir/[file tail $path] w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}
set ::clock_tree_built 1
read_sdc $copy_dir/$mode.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_${mode}_$view $view_dir/${design}_${mode}_$view.lib
