set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir

# LIBERTY
# Setup is judged at SS and hold at FF. The SRAM has one view, which serves both.
define_corners ss ff
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {ss SS ff FF} {
  foreach vt $vt_flavors {
    set flavor [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/$sram_master.lib
}

# LAYOUT AND NETLIST
# A stage that goes on from a saved database sets input_db before sourcing this.
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}
read_sdc $::env(FLOW_SDC)

set_dont_use $dont_use_cells

# WIRES
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists input_db]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
