# Stage sessions: settings, reading a stage's database, and its report

# settings that every stage from the clock tree on reads
set flow [file dirname [info script]]
foreach stage_settings {common corners cts route} {
  source $flow/settings/$stage_settings.tcl
}
set_thread_count $thread_count

# read a stage's database, the libraries of both corners, the constraints and
# the wire models
# The constraints take the port budgets from the built clock trees, unless
# tree_built is 0.
proc read_stage {odb {tree_built 1}} {
  global platform_dir slow_corner fast_corner cell_libs fast_cell_libs macro_libs
  global min_signal_layer max_signal_layer min_clock_layer
  source $platform_dir/liberty_suppressions.tcl
  read_db $odb
  define_corners $slow_corner $fast_corner
  foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -corner $slow_corner $lib
  }
  foreach lib [concat $fast_cell_libs $macro_libs] {
    read_liberty -corner $fast_corner $lib
  }
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}

# Stage report

# Write setup at the slow corner, hold at the fast corner, area, threshold
# voltage shares and clock insertion to reports/STAGE.txt, and print it.
proc report_stage {stage {extra {}}} {
  global out_dir slow_corner fast_corner clock_ports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}

  # timing
  lappend lines [format "setup WNS %s %.1f ps" $slow_corner [sta::worst_slack -corner $slow_corner -max]]
  lappend lines [format "setup TNS %s %.1f ps" $slow_corner [sta::total_negative_slack -corner $slow_corner -max]]
  lappend lines [format "hold WNS %s %.1f ps" $fast_corner [sta::worst_slack -corner $fast_corner -min]]
  lappend lines [format "hold TNS %s %.1f ps" $fast_corner [sta::total_negative_slack -corner $fast_corner -min]]
  lappend lines [format "hold WNS %s %.1f ps" $slow_corner [sta::worst_slack -corner $slow_corner -min]]

  # area and threshold voltages
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set used [expr {$used + $cell_area}]
    }
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend lines [format "cells %d, cell area %.0f um2 (no fill, decap or taps)" $cells $area]
  lappend lines [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
  dict for {vt count} $counts {
    lappend lines [format "%-4s %6d cells, %4.1f%%" ${vt}VT $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  foreach line $extra {
    lappend lines $line
  }

  file mkdir $out_dir/reports
  set file [open $out_dir/reports/$stage.txt w]
  foreach line $lines {
    puts $file $line
    puts "$stage: $line"
  }
  close $file
}

# extract the routed wires, write the SPEF, and report the worst paths of both corners
# The SPEF is read back for each corner, since one extraction annotates only
# the first corner's view of some nets.
proc time_extracted {spef stage} {
  global platform_dir slow_corner fast_corner out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $spef
  }
  report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/reports/${stage}_setup_paths.txt
  report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $out_dir/reports/${stage}_hold_paths.txt
}

# fill every gap in the rows, then write the database, DEF and netlist to a folder
# Plain fillers only, because decap added after routing can break spacing to the wires.
proc write_filled {dir} {
  global fill_cells physical_only_cells
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  write_db $dir/6_final.odb
  write_def $dir/6_final.def
  write_verilog -remove_cells $physical_only_cells $dir/6_final.v
}
