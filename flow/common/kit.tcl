# ASAP7 kit files

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set kit_lib_dir $platform_dir/lib/NLDM
set kit_lef_dir $platform_dir/lef

# technology and cell views, LVT ahead of SLVT and RVT
set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set kit_vt_flavours {LVT SLVT RVT}
set kit_fast_vt_suffix _SL
set kit_slow_vt_suffix _R

# list the Liberty files of one corner (SS or FF)
proc kit_liberty {corner} {
  set files {}
  foreach vt $::kit_vt_flavours {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend files $::kit_lib_dir/asap7sc7p5t_$name
    }
  }
  return $files
}

# cells that no step may add
# DFFHQx4 has no scan twin, and the x1p/xp cells are barred by the platform
# for their pin access. Scan flops come only from the scan swap. Clock gates
# come only from the clock_gate wrapper, since no step infers them. RVT
# cells come only from the tile's leakage recovery and the top's hold
# repair, which free them.
set kit_slow_vt_cells *_ASAP7_75t_R
set kit_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* $kit_slow_vt_cells]

# standard cell rows and taps
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tap_distance 25

# scan twins of the plain flip-flops
set kit_scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# wire parasitics for estimates
set kit_rc_script $platform_dir/setRC.tcl
