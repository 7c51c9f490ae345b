# Clock tree synthesis
source [file dirname [info script]]/report.tcl
source $flow/useful_skew.tcl

# read the placed design and both corners
read_stage $out_dir/4_detail_place.odb 0
set_dont_use $repair_dont_use

# The platform's clock wire estimate is the M1 to M7 average. The trunks run
# on M5, which has less than half that resistance.
set_wire_rc -clock -layer $clock_wire_layer

# take the memory clock pins off their clocks
# The tree builder would give the memories a tree of their own, clocked well
# before the flip-flops. They are hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $clock_ports [$net getName]] >= 0} {
      lappend macro_clocks $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] memory clock pins taken off"

# take each lane's capture flip-flops off their clock
# A capture flip-flop's data comes from its lane pin through the input buffer
# alone, about 20 ps at the slow corner. On the lane's tree its clock came 50
# to 67 ps later than its data, against the 60 ps that the lane allows. The
# capture flip-flops get a branch of their own from the clock pin once the
# tree is built, so that their clock, like their data, passes one buffer.
set capture_clocks [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^fe_lane([0-9]+)_} [$bterm getName] -> lane]} {
    continue
  }
  set nets [list [$bterm getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$term getMTerm] getName] eq "D"} {
        set clock_iterm [$load findITerm CLK]
        set clock_net [$clock_iterm getNet]
        if {$clock_net eq "NULL" || [$clock_net getName] ne "fe_clk$lane"} {
          error "cts: capture flip-flop [$load getName] is not clocked by fe_clk$lane"
        }
        dict set capture_clocks fe_clk$lane [$load getName] $clock_iterm
      }
    }
  }
}
dict for {clock flops} $capture_clocks {
  dict for {name iterm} $flops {
    $iterm disconnect
  }
  puts "cts: $clock, [dict size $flops] capture flip-flops taken off"
}

# build the trees
# Gated branches are found from the clock roots, so no net list is given.
# No non-default rule is applied, because repair_timing stops on one
# (ODB-0445), and no dummy loads, whose cell the builder fails to find (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# find the leaf buffers of each tree
# A leaf net is one that drives flip-flops, reached from the port through the
# tree's buffers only, so gated branches are left out.
set leaves [dict create]
foreach clock $clock_ports {
  set nets [list [[$block findBTerm $clock] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set drives_flops 0
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set load [$term getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DLL)} [[$load getMaster] getName]]} {
        set drives_flops 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_flops && $driver ne "NULL"} {
      dict lappend leaves $clock [$driver getInst]
    }
  }
}
# give each memory clock pin a buffer of its own beside the nearest leaf buffer
# A memory clock pin loads 25 fF. Hung on a leaf net it slowed that leaf and
# was itself the latest sink of its clock, 70 ps behind the flip-flops. Its own
# buffer, driven from the leaf buffer's input, clocks it at the leaf's level.
set memory_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set offset [expr {round($memory_buffer_offset * [$block getDbUnitsPerMicron])}]
set index 0
foreach {iterm clock} $macro_clocks {
  set box [$iterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set nearest ""
  set nearest_distance 1e30
  foreach leaf [dict get $leaves $clock] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  # put the buffer outside the halo, facing the pin
  set macro [[$iterm getInst] getBBox]
  if {2 * $pin_x < [$macro xMin] + [$macro xMax]} {
    set x [expr {[$macro xMin] - $offset - [$memory_buffer getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $offset}]
  }
  set name memory_clock_buffer_[incr index]
  own_clock_buffer $memory_buffer $name [[$nearest findITerm A] getNet] [list $iterm] $x $pin_y
  puts [format "cts: %s/%s on %s, beside %s %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$nearest getName] [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
}

# give each flip-flop that the tree left on a trunk net a buffer of its own
# A trunk net runs between buffers and reaches across the tree's region. A
# flip-flop that the builder hung on one saw a clock slew of 72 ps at the
# typical corner, against 60, on route-03. Its own buffer, driven from the
# trunk net like the leaf buffers there, clocks it at the leaves' level.
set stray_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set strays {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    } elseif {[regexp {^(SDF|DFF|DLL)} [$master getName]]} {
      lappend strays $term
    }
  }
  if {$buffers == 0} {
    continue
  }
  foreach term $strays {
    set name clock_stray_buffer_[incr stray_index]
    lassign [[$term getInst] getLocation] x y
    own_clock_buffer $memory_buffer $name $net [list $term] $x $y
    puts "cts: [[$term getInst] getName] taken off trunk net [$net getName] onto $name"
  }
}

# give each lane's capture flip-flops a buffer of their own on the clock pin's net
set capture_buffer [[ord::get_db] findMaster $lane_capture_buffer]
dict for {clock flops} $capture_clocks {
  set sum_x 0
  set sum_y 0
  dict for {name iterm} $flops {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [dict size $flops]
  own_clock_buffer $capture_buffer lane_capture_buffer_$clock [[$block findBTerm $clock] getNet] \
    [dict values $flops] [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  puts "cts: $clock, $count capture flip-flops on lane_capture_buffer_$clock"
}

# report the trees before repair
estimate_parasitics -placement
file mkdir $out_dir/reports
report_clock_latency -include_internal_latency -scenes $slow_corner -digits 1 > $out_dir/reports/cts_latency_slow.txt
report_clock_latency -include_internal_latency -scenes $fast_corner -digits 1 > $out_dir/reports/cts_latency_fast.txt
report_clock_skew -setup -scenes $slow_corner -digits 1 > $out_dir/reports/cts_skew_slow.txt
report_stage 5_1_cts_tree

# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the trees exist.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_iterations $setup_iterations \
  -skip_pin_swap -verbose

# useful skew on what is left
# On route-05 the paths that setup repair left here were the ones that missed
# on the routed block, each launched about 45 ps after its capture clock, with
# wires that the ECO could only guess. Here every new clock net is estimated
# like the rest, and global and detailed routing route it with the others.
set early_launches [advance_launch_clocks cts]
set late_captures [delay_capture_clocks cts]
if {$early_launches + $late_captures > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_iterations $setup_iterations \
    -skip_pin_swap -verbose
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# report and write
estimate_parasitics -placement
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out_dir/reports/cts_setup_paths.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $out_dir/reports/cts_hold_paths.txt
report_clock_latency -include_internal_latency -scenes $slow_corner -digits 1 > $out_dir/reports/cts_latency_slow_final.txt
report_stage 5_1_cts
write_db $out_dir/5_1_cts.odb
