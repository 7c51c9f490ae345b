# Global placement and scan stitching
set settings [file dirname [info script]]/settings
source $settings/common.tcl
source $settings/place.tcl
set_thread_count $thread_count

# read the floorplan, libraries and constraints
source $platform_dir/liberty_suppressions.tcl
read_db $out_dir/2_floorplan.odb
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# place
# Timing weights are taken once, at one overflow, and the trial repairs behind them
# are undone: each weighting costs minutes at this size, and repair follows later.
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding \
    -timing_driven_net_reweight_overflow $place_timing_overflow -keep_resize_below_overflow 0
} else {
  puts "global_place: placement without timing weights"
  global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding
}

set block [ord::get_db_block]

# trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_source {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(INV|BUF|CKINV|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return {}
    }
  }
}

# order flops in bands from south to north, alternating west and east
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# sort scan flops into chains by clock domain
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band * $dbu)}]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "global_place: the clock of [$inst getName] traces to no port"
  }
  lassign $source port inverted
  set negative [expr {($edge eq "L") != $inverted}]
  if {![dict exists $scan_domains $port]} {
    error "global_place: [$inst getName] is clocked by $port, which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y $negative]
}

# split each domain into its chains, balanced along the serpentine
set chains [dict create]
dict for {port chain_list} $scan_domains {
  if {![dict exists $domains $port]} {
    error "global_place: no scan flop is clocked by $port"
  }
  set flops [serpentine [dict get $domains $port] $band]
  set count [llength $chain_list]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    dict set chains [lindex $chain_list $part] [lrange $flops $first $last]
  }
}

# find the flop that a synchronizer first stage feeds, through at most two gates
# Synthesis merges the synchronous reset into a gate between the stages.
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet] 0]
  for {set index 0} {$index < [llength $nets]} {incr index 2} {
    lassign [lrange $nets $index [expr {$index + 1}]] net depth
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set load [$term getInst]
      set master [$load getMaster]
      if {[string match SDF* [$master getName]] && [[$term getMTerm] getName] eq "D"} {
        return $load
      }
      if {$depth < 2 && ![$master isBlock] && ![regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return ""
}

# A chain starts and ends on rising-edge flops, because the shift budget at the
# scan ports leaves a falling-edge stage no time there. The falling-edge flops
# follow the first rising-edge one behind a lockup latch, which is transparent
# while the clock is low and so passes on the bit from before the rising edge.
# A synchronizer first stage is moved in front of the stage it feeds, so its
# output reaches nothing but that flop and no chain ends on it.
set orders [dict create]
dict for {chain flops} $chains {
  set falling {}
  set rising {}
  foreach flop $flops {
    if {[lindex $flop 3]} {
      lappend falling [lindex $flop 0]
    } else {
      lappend rising [lindex $flop 0]
    }
  }
  set fed {}
  foreach inst $rising {
    if {[regexp $scan_first_stage [$inst getName]]} {
      lappend fed [next_stage $inst]
    }
  }
  set head ""
  if {[llength $falling] > 0} {
    foreach inst $rising {
      if {![regexp $scan_first_stage [$inst getName]] && [lsearch -exact $fed $inst] < 0} {
        set head $inst
        break
      }
    }
    if {$head eq "" || [llength $rising] < 2} {
      error "global_place: chain $chain has no rising-edge flops to start and end on"
    }
    set rising [lsearch -all -inline -not -exact $rising $head]
  }
  foreach inst $rising {
    if {![regexp $scan_first_stage [$inst getName]]} {
      continue
    }
    set next [next_stage $inst]
    set rising [lsearch -all -inline -not -exact $rising $inst]
    set position [lsearch -exact $rising $next]
    if {$next eq "" || $position < 0} {
      set position 0
    }
    set rising [linsert $rising $position $inst]
  }
  if {[regexp $scan_first_stage [[lindex $rising end] getName]]} {
    error "global_place: chain $chain ends on a synchronizer first stage"
  }
  if {$head eq ""} {
    dict set orders $chain $rising
  } else {
    dict set orders $chain [concat [list $head lockup] $falling $rising]
  }
}

# stitch: scan_in, each flop's SI from the one before, the last flop to scan_out
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# scan chains of $design_top, from scan_in to scan_out, written by flow/global_place.tcl"
puts $chain_file "# Each flop passes QN to the next SI and so inverts the shifted bit. A lockup latch passes D to Q."
foreach chain [lsort -integer [dict keys $orders]] {
  set order [dict get $orders $chain]
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $previous
  }
  set clock [lindex [clock_source [[lindex $order 0] findITerm CLK]] 0]
  puts $chain_file "chain $chain $clock [llength $order] stages"
  set clock_net [[[lindex $order 0] findITerm CLK] getNet]
  foreach inst $order {
    if {$inst eq "lockup"} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock_net
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      lassign [[lindex $order 2] getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $chain_file "scan_lockup_$chain $lockup_cell latch"
      continue
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    set edge [expr {[lindex [clock_source [$inst findITerm CLK]] 1] != [string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    puts $chain_file "[$inst getName] [[$inst getMaster] getName] $edge"
  }
  global_connect

  # move scan_out from its tie cell to the chain end
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port_out getNet]
  $port_out disconnect
  $port_out connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    foreach term [$tie getITerms] {
      if {[$term getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach term [$tie getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
  puts [format "global_place: chain %2d on %-8s %5d flops" $chain $clock [llength $order]]
}
close $chain_file

# report timing at the slow corner and write the checkpoint
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out_dir/3_global_place.odb

# fail on a constraint that matches nothing or an endpoint that none reaches
file mkdir $out_dir/reports
tee -file $out_dir/reports/check_setup.txt -variable setup_log {check_setup -verbose}
set faults {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend faults "constraint: $line"
  }
}
if {[string trim $setup_log] ne ""} {
  lappend faults "check_setup: see reports/check_setup.txt"
}
foreach fault $faults {
  puts "global_place: $fault"
}
if {[llength $faults] > 0} {
  error "global_place: [llength $faults] constraint faults"
}
