set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# VT FLAVOURS
# The first flavour gives the flops, ties and buffers of synthesis.
set vt_flavours {LVT RVT SLVT}
set vt_tag [dict create LVT L RVT R SLVT SL]

proc corner_libs {corner {flavours {}}} {
  global lib_dir vt_flavours vt_tag
  if {$flavours eq {}} {
    set flavours $vt_flavours
  }
  set libs {}
  foreach vt $flavours {
    set tag [dict get $vt_tag $vt]
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${tag}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

proc seq_lib {corner vt} {
  global lib_dir vt_tag
  set tag [dict get $vt_tag $vt]
  return $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
}

# MACROS
set macro_names {fakeregfile_128x64}
set macro_libs [list $lib_dir/fakeregfile_128x64.lib]
set macro_lefs [list $lef_dir/fakeregfile_128x64.lef]

# PHYSICAL VIEWS
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set clock_gate_cell ICGx1_ASAP7_75t_R

# Cells kept from synthesis and repair. DFFHQx4 has no scan twin, and the
# platform bars the *x1p* and *xp* sizes to ease congestion.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*}

# SCAN TWINS
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
set gds_files {}
foreach vt $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tag $vt]_220121a.gds
}
