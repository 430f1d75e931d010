# ASAP7 views and cell choices shared by synthesis and layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Vt order
# Synthesis mixes all three by timing and leakage; SLVT, the leakiest, is
# taken only where the others miss. Clock gates, taps, ties and layout's
# clock buffers come from the first.
set vt_list {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set primary_tag [dict get $vt_tags [lindex $vt_list 0]]

# standard cell Liberty by corner
proc cell_libs {corner} {
  global lib_dir vt_list
  set code [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $vt_list {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $code]
    }
  }
  return $files
}

# SRAM views
# The kit gives one typical view a memory; it serves every corner, so its
# delays carry their own derate in the constraints.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_32x46}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
set rc_file $platform_dir/setRC.tcl
set klayout_tech $platform_dir/KLayout/asap7.lyt

# cell layouts
# The kit draws no SRAM: those cells stay empty in the GDS and are taken as
# black boxes by their LEF pins.
set cell_gds {}
foreach vt $vt_list {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tags $vt]_220121a.gds
}
set gds_allow_empty {fakeram_.*|fakeregfile_.*}
set rcx_rules $platform_dir/rcx_patterns.rules

# barred cells
# DFFHQx4 has no scan twin, and scan cells, latches and flops with
# asynchronous set or reset have no place in this design before scan insertion.
# The weakest drive strengths are slow at 0.63 V and crowd pins on M1.
# Clock gating takes one named gate, so the other gate sizes are barred.
set dont_use_cells {
  *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set clock_gate_cell ICGx1_ASAP7_75t_$primary_tag
set tie_high TIEHIx1_ASAP7_75t_$primary_tag
set tie_low TIELOx1_ASAP7_75t_$primary_tag
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
