set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

proc cell_libraries {corner} {
  global liberty_dir
  set files {}
  foreach vt {R L SL} {
    lappend files $liberty_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# the kit gives its memories a typical view only, used at every corner
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64}
set macro_libraries {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libraries $liberty_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

set technology_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set flop_cell DFFHQNx1_ASAP7_75t_R
set scan_flop_cell SDFHx1_ASAP7_75t_R
set lockup_cell DLLx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set scan_flop_area 0.36
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
