# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Flops and clock buffers come from the first flavor named.
set vt_flavors {L R SL}

# LIBERTY BY CORNER
set corner_names {slow typical fast}
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF

foreach corner $corner_names {
  set liberty_files($corner) {}
  foreach vt $vt_flavors {
    set tag $corner_tag($corner)
    lappend liberty_files($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
}

# The SRAM has a typical view only, used at both corners.
set sram_liberty $lib_dir/fakeram7_64x256.lib
set sram_lef $lef_dir/fakeram7_64x256.lef

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by the flow only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set site_name asap7sc7p5t
