# ----------------------------------------------------------------------------
# kit.tcl  Kit views and synthesis settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set build_dir    build/flow
set report_dir   $build_dir/reports
set threads      8

file mkdir $report_dir

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The first threshold voltage gives the flip-flops and the clock buffers.
set vt_flavors {LVT RVT SLVT}
set vt_tags    {L R SL}

proc stdcell_libs {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef build/kit/asap7_tech_7m.lef
set stdcell_lefs {}
foreach tag $vt_tags {
  lappend stdcell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set slow_libs [concat [stdcell_libs SS] $macro_libs]
set fast_libs [concat [stdcell_libs FF] $macro_libs]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have Q outputs, and every scan twin has only QN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set flop_lib       $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set abc_driver     BUFx2_ASAP7_75t_L
set abc_load_ff    3.898
set abc_period_ps  909
set tie_high       {TIEHIx1_ASAP7_75t_L H}
set tie_low        {TIELOx1_ASAP7_75t_L L}

