# Fill, final database and hand-off views
source [file dirname [info script]]/report.tcl
source $flow/settings/finish.tcl
source $platform_dir/liberty_suppressions.tcl

# Each timing view is written in a session with its own corner alone, because
# with both loaded the fast view takes the slow clock-to-output delays.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_db $out_dir/6_final.odb
  if {$corner eq $slow_corner} {
    set libs [concat $cell_libs $macro_libs]
  } else {
    set libs [concat $fast_cell_libs $macro_libs]
  }
  foreach lib $libs {
    read_liberty $lib
  }

  # read the constraints without the port drivers
  # A driving cell on the clock ports would be counted into every arc of the
  # model, so the chip's own drivers would be counted twice.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  # extract, then write the model
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  if {$corner eq $slow_corner} {
    write_spef $out_dir/6_final.spef
  }
  write_timing_model -library_name ${design_top}_$corner $out_dir/6_final_$corner.lib
  puts "finish: wrote the $corner timing model"
  exit
}

# read the routed design and both corners
read_stage $out_dir/5_3_detail_route.odb
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/5_3_detail_route.spef
}

# fill, and write the database, DEF, netlist and abstract
write_filled $out_dir
write_abstract_lef -bloat_occupied_layers $out_dir/6_final.lef
report_stage 6_final
