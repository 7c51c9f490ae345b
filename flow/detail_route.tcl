# Detailed routing
source [file dirname [info script]]/report.tcl

# read the globally routed design and both corners
read_stage $out_dir/5_2_global_route.odb
if {![grt::have_routes]} {
  error "detail_route: the database holds no global routes"
}

# route
# The iteration limit stops a run that does not converge. Its violations are
# then left in the report and the database is still written for inspection.
file mkdir $out_dir/reports
detailed_route -droute_end_iter $droute_end_iter -output_drc $out_dir/reports/detail_route_drc.rpt \
  -drc_report_iter_step 5 -save_guide_updates -verbose 1

# count what is left
set violations 0
if {[file exists $out_dir/reports/detail_route_drc.rpt]} {
  set file [open $out_dir/reports/detail_route_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
}
check_antennas -report_file $out_dir/reports/antennas_detail_route.txt

# write the routed database before extraction, which drops the router's patches
if {$violations == 0} {
  write_db $out_dir/5_3_detail_route.odb
}

# time on extracted wires
time_extracted $out_dir/5_3_detail_route.spef detail_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/detail_route_electrical.txt
report_clock_latency -include_internal_latency -scenes $slow_corner -digits 1 > $out_dir/reports/detail_route_latency_slow.txt
report_stage 5_3_detail_route [list "router violations $violations"]
if {$violations > 0} {
  write_db $out_dir/5_3_detail_route_failed.odb
  error "detail_route: $violations violations left after $droute_end_iter iterations"
}
