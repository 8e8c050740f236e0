set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl
set_thread_count $threads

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
# The timer cannot open the layout tool's database, which has a newer schema, so it reads the DEF.
# No mode constraints are read, so that no case analysis drops an arc from the file.
read_def $::env(OCC_SDF_DEF)
read_spef $::env(OCC_SDF_SPEF)

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

write_sdf -divider . -digits 4 -no_timestamp $::env(OCC_SDF_OUT)
puts "occ_sdf: wrote $::env(OCC_SDF_OUT)"
