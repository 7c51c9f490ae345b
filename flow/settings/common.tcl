# Settings for every stage

# design and platform
set design_top vychegda_str
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# Threads of every OpenROAD stage. A layout repeats exactly only at the same
# count, so the count is pinned: 6 unless make is given THREADS, and each
# stage's stamp records it.
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]

# libraries at the slow corner
set vt_list {L R SL}
set cell_libs {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]] 0]
  }
  lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_names {fakeram_256x64 fakeram_256x128 fakeregfile_32x46}
set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
  lappend macro_lefs $platform_dir/lef/$macro.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells that no stage may use
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come only from the swap, clock gates only from the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# routing layers
set min_signal_layer M2
set max_signal_layer M7
