set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

set tap_cell TAPCELL_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_R
set min_buffer_cell BUFx2_ASAP7_75t_R

# the small drive strengths crowd M1 and M2, and DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# placement may resize scan flops but never brings a plain flop back
set dont_use_placed {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*}

proc vt_tag {vt} {
  string map {VT ""} $vt
}

proc cell_lefs {vts} {
  global platform_dir
  set files {}
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

# corner is SS, TT or FF
proc liberty_files {corner vts} {
  global platform_dir
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# fill, decaps first, in every flavor the block uses
proc fill_masters {vts} {
  set masters {}
  foreach vt $vts {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${name}_ASAP7_75t_[vt_tag $vt]
    }
  }
  return $masters
}
