# Repair and detailed placement
set settings [file dirname [info script]]/settings
source $settings/common.tcl
source $settings/place.tcl
set_thread_count $thread_count

# read the placed design, libraries and constraints
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/3_global_place.odb
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# give every tie pin its own tie cell, buffer every switching port, then repair
# slew, capacitance and fanout
# Case analysis holds the test ports, so buffer_ports and repair_design would skip
# their nets, which switch in test all the same. The SDC is read again after.
unset_case_analysis [get_ports {scan_en scan_mode}]
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
source [file dirname [info script]]/scan_enable.tcl
file mkdir $out_dir/reports
build_scan_enable_tree scan_en $scan_enable_levels $out_dir/reports/scan_enable_tree.txt
global_connect
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc $::env(SDC_FILE)

# repair setup before legalizing
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# report timing at the slow corner
estimate_parasitics -placement
file mkdir $out_dir/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $out_dir/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/place_electrical.txt
report_design_area
report_worst_slack -max
report_tns

# count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
dict for {vt count} $counts {
  puts [format "detail_place: %-3s %6d cells, %4.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}

write_db $out_dir/4_detail_place.odb
