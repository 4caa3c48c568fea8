set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}

# physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  if {[info exists macro_lefs($macro)]} {
    read_lef $macro_lefs($macro)
  } else {
    read_lef $platform_dir/lef/$macro.lef
  }
}
