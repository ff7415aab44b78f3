# Kit views

set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {fakeregfile_128x64 fakeram7_64x256}
set macro_lefs [lmap name $macro_names { string cat $platform/lef/$name.lef }]

# Liberty by corner, standard cells first and the SRAMs' typical views last
proc corner_libs {corner} {
  set folder $::platform/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA} {
      lappend libs $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach name $::macro_names {
    lappend libs $folder/$name.lib
  }
  return $libs
}

# Bar small cells, as the kit does, and flops without a scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
