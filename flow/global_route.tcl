# Global routing
source [file dirname [info script]]/report.tcl

# read the clocked design and both corners
read_stage $out_dir/5_1_cts.odb
set_dont_use $repair_dont_use

# capacity
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route
# global_route fails when overflow is left after the congestion iterations.
file mkdir $out_dir/reports
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $out_dir/reports/congestion_global_route.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_2_global_route_initial

# repair slew and capacitance on the routed wires
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair_design.rpt

# repair setup, then hold at both corners
estimate_parasitics -global_routing
if {$route_repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
    -max_iterations $route_setup_iterations -skip_pin_swap -verbose
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose

# repair slew and capacitance again, since setup and hold repair resize and
# remove buffers: on route-08 the net port_wdata[25] reached 0.343 ns here
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

# antennas
# The technology LEF has no antenna rules, so this check only proves that none apply.
check_antennas -report_file $out_dir/reports/antennas_global_route.txt

# report and write
estimate_parasitics -global_routing
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/global_route_setup_paths.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $out_dir/reports/global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/global_route_electrical.txt
report_stage 5_2_global_route [list "overflow 0, since global_route stops on any that is left"]
write_guides $out_dir/5_2_global_route.guide
write_db $out_dir/5_2_global_route.odb
