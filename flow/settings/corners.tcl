# Corner settings

# The slow corner sets up the timing, and hold is repaired at both corners.
# The memory views are typical only, so each corner reads the same ones.
set fast_cell_libs {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_cell_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib.gz]] 0]
  }
  lappend fast_cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
set slow_corner slow
set fast_corner fast
