# Timing ECO on the final database
set flow [file dirname [info script]]
source $flow/settings/common.tcl
source $flow/settings/corners.tcl
source $flow/settings/cts.tcl
source $flow/settings/route.tcl
source $flow/settings/finish.tcl
source $flow/settings/eco.tcl
source $flow/report.tcl
set_thread_count $thread_count

# read the final design, both corners and its extracted wires
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/6_final.odb
define_corners $slow_corner $fast_corner
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -corner $slow_corner $lib
}
foreach lib [concat $fast_cell_libs $macro_libs] {
  read_liberty -corner $fast_corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $out_dir/6_final.spef
}
file mkdir $eco_dir
report_stage eco_start
tee -file $out_dir/reports/eco_start_electrical.txt -variable electrical \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# stop here when nothing is left to repair
set setup_slack [sta::worst_slack -corner $slow_corner -max]
set hold_slack [sta::worst_slack -min]
set electrical_violations [regexp -all {VIOLATED} $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical_violations == 0} {
  puts "eco: nothing to repair"
  foreach suffix {odb def v spef} {
    file copy -force $out_dir/6_final.$suffix $eco_dir/6_final.$suffix
  }
  exit
}

# take the fill out, then note every cell and the pin count of every net
remove_fillers
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# repair slew, setup and hold on the extracted wires
global_route -start_incremental
source $flow/useful_skew.tcl
advance_launch_clocks eco
delay_capture_clocks eco
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Setup is repaired by sizing and threshold voltage alone. The ECO times a new
# net without wires, so buffers and clones that it added for setup read fast
# and came out slow once routed: on route-04 a clone on a long wire cost 60 ps.
repair_timing -setup -setup_margin $setup_margin -repair_tns $eco_tns_percent \
  -max_iterations $eco_setup_iterations -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -verbose
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations -verbose
# Only new and resized cells move: the others are locked while the cells are
# legalized. Unlocked, the legalizer shifted routed neighbours, and on route-05
# a scan enable pin was left with no access point (DRT-1231) however its wires
# were routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place while legalizing"
check_placement -verbose
global_connect

# take the wires off every net whose cells were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    if {![$net isSpecial]} {
      dict set touched $name $net
    }
  }
}

# and off the nets of neighbouring pins
# A cell that the ECO added or moved beside a routed pin can block the pin's
# old wire. Every pin within reach of a changed cell has its net's wires taken
# off as well, so that the router reaches it afresh.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($eco_neighbour_reach * $dbu)}]
set bucket [expr {round(2.0 * $dbu)}]
set index [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
      dict lappend index $bx,$by $inst
    }
  }
}
set neighbour_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $reach}]
  set y1 [expr {[$box yMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  set y2 [expr {[$box yMax] + $reach}]
  set seen [dict create]
  for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
    for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
      if {![dict exists $index $bx,$by]} {
        continue
      }
      foreach other [dict get $index $bx,$by] {
        if {$other eq $inst || [dict exists $seen $other]} {
          continue
        }
        dict set seen $other 1
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
            continue
          }
          set pin [$iterm getBBox]
          if {[$pin xMax] >= $x1 && [$pin xMin] <= $x2 && [$pin yMax] >= $y1 && [$pin yMin] <= $y2} {
            dict set touched [$net getName] $net
            incr neighbour_nets
          }
        }
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again, $neighbour_nets of them for neighbouring pins"

# route the changes
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a net that the ECO did not touch but whose neighbours moved; on route-05
# it was a scan enable pin. That net's wires are taken off too, and the router
# runs again.
set attempt 0
while 1 {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter $droute_end_iter -output_drc $out_dir/reports/eco_drc.rpt -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins] || [incr attempt] > $eco_route_attempts} {
    error "eco: detailed routing failed: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: no access point at $pin, the wires of [$net getName] taken off, routing again"
  }
}
set violations 0
if {[file exists $out_dir/reports/eco_drc.rpt]} {
  set file [open $out_dir/reports/eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
}

# fill again and write the repaired database, before extraction drops the router's patches
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells $physical_only_cells $eco_dir/6_final.v

# time the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $eco_dir/6_final.spef
}
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $out_dir/reports/eco_setup_paths.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $out_dir/reports/eco_hold_paths.txt
report_stage eco_final [list "nets routed again [dict size $touched]" "router violations $violations"]
if {$violations > 0} {
  error "eco: $violations router violations left"
}
