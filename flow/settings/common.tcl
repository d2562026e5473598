# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set corner SS

# LVT first: it gives the flops, ties and clock buffers. SLVT stays out until the ECO.
set vt_list {L R}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_libs {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz
                 OA_VT_CORNER_nldm_211120.lib.gz SIMPLE_VT_CORNER_nldm_211120.lib.gz
                 SEQ_VT_CORNER_nldm_220123.lib} {
    set name [string map [list VT ${vt}VT CORNER $corner] $group]
    lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}
set flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_list 0]VT_${corner}_nldm_220123.lib

# SRAM macros, all with a typical view only
set macro_names {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $platform_dir/lib/NLDM/$name.lib
}

# CELL SELECTION
# DFFHQx4 and DFFLQx4 have no scan twin, and the asynchronous set/reset flop has none either
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_SL}
set primary_vt [lindex $vt_list 0]
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell BUFx2_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer_cell BUFx4_ASAP7_75t_$primary_vt

# Scan twins for the flops that synthesis may leave
set scan_twins {
  DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}
