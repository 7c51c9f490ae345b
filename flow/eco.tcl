# Timing ECO on the final database
source [file dirname [info script]]/report.tcl
source $flow/settings/finish.tcl
source $flow/settings/eco.tcl

# read the final design, both corners and its extracted wires
# A second round (ECO_FROM set to the ECO's folder) starts from the first
# round's routed and extracted output.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : $out_dir}]
read_stage $eco_from/6_final.odb
set_dont_use $repair_dont_use
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $eco_from/6_final.spef
}
file mkdir $eco_dir
file delete $eco_dir/7_1_eco_place.odb $eco_dir/nothing_to_repair $eco_dir/margins_missed
report_stage eco_start
tee -file $out_dir/reports/eco_start_electrical.txt -variable electrical \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# stop here when nothing is left to repair
set setup_slack [sta::worst_slack -corner $slow_corner -max]
set hold_slack [sta::worst_slack -min]
set electrical_violations [regexp -all {VIOLATED} $electrical]
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $electrical_violations == 0} {
  puts "eco: nothing to repair"
  if {[file normalize $eco_from] ne [file normalize $eco_dir]} {
    foreach suffix {odb def v spef} {
      file copy -force $eco_from/6_final.$suffix $eco_dir/6_final.$suffix
    }
  }
  close [open $eco_dir/nothing_to_repair w]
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
# The ECO changes no clock: it times a new net without wires, and on route-05
# its launch clock buffers took the setup estimate from -20.3 to -3.6 ps, yet
# once routed u_nco.pilot_adjust_valid launched at 274.6 ps, as before them.
# Useful skew is the clock tree stage's (flow/useful_skew.tcl).
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# Setup is repaired by sizing and threshold voltage alone. The ECO times a new
# net without wires, so buffers and clones that it added for setup read fast
# and came out slow once routed: on route-04 a clone on a long wire cost 60 ps.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $eco_tns_percent \
  -max_iterations $eco_setup_iterations -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -verbose
# Hold is repaired first where setup keeps its margin (see hold_setup_margin in
# the clock tree settings); only what is left below zero may then take setup.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
if {[sta::worst_slack -min] < 0} {
  puts "eco: hold still missed at [format %.1f [sta::worst_slack -min]] ps, repaired allowing setup misses"
  repair_timing -hold -hold_margin 0 -allow_setup_violations -verbose
}
# Only new and resized cells move: the others are locked while the cells are
# legalized, so that the routes of the rest still fit.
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

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets changed"

# route the changes globally and write the database for detailed routing
# Detailed routing runs in a session of its own (flow/eco_route.tcl), so that a
# run that stops can be started again from this database.
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt
write_db $eco_dir/7_1_eco_place.odb
report_stage eco_place [list "nets changed [dict size $touched]"]
