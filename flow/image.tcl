source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(FLOW_IMAGE_DEF)

# The supply straps would hide the cells at this scale.
save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE_PNG)
