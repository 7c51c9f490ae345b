# Floorplan and scan check
set flow [file dirname [info script]]/../flow
source $flow/settings/common.tcl
source $flow/settings/floorplan.tcl
source $flow/settings/place.tcl

# targets of the specification
set target_aspect 1.3
set target_utilization_pct 54.0
set utilization_tolerance_pct 1.0
set aspect_tolerance 0.005
set top_signal_layer M7
set min_channel 8.0
set chain_count 13
set macro_pin_side {fakeram_256x64 east fakeregfile_32x46 east fakeram_256x128 west}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# settings
result [expr {abs($aspect_ratio - $target_aspect) < 1e-9}] "setting aspect_ratio" $aspect_ratio
result [expr {abs($target_utilization * 100.0 - $target_utilization_pct) < 1e-9}] "setting target_utilization" $target_utilization
result [expr {[layer_level $min_signal_layer] >= 1 && [layer_level $max_signal_layer] <= [layer_level $top_signal_layer]}] \
  "setting signal layers" "$min_signal_layer to $max_signal_layer"
result [expr {$macro_channel >= $min_channel}] "setting macro_channel" "$macro_channel um"
set chains_set 0
dict for {port chains} $scan_domains {
  incr chains_set [llength $chains]
}
result [expr {$chains_set == $chain_count}] "setting scan chains" $chains_set

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] "outline aspect" \
  [format "%.3f x %.3f um, %.4f" [um [$die dx]] [um [$die dy]] $aspect]

# utilization, with the growth that the tree and repair will add
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set now [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100.0 * ($cell_area * (1.0 + $growth) + $macro_area) / $core_area}]
result [expr {abs($projected - $target_utilization_pct) <= $utilization_tolerance_pct}] "utilization" \
  [format "%.1f%% now, %.1f%% with %.0f%% growth, target %.1f%%" $now $projected [expr {100.0 * $growth}] $target_utilization_pct]

# macros: inside the core, on the grid, apart, pins facing the logic
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $inside "macro inside core" $name
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  result [expr {$on_grid && [$inst isFixed]}] "macro on grid and fixed" "$name at ([um [$box xMin]], [um [$box yMin]])"
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  set side [expr {$west > $east ? "west" : "east"}]
  result [expr {$side eq [dict get $macro_pin_side $master]}] "macro pins face [dict get $macro_pin_side $master]" \
    "$name [$inst getOrient], pins $side"
}

# memory pins on the M4 tracks
set m4_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M4]] getGridY]]
foreach inst $macros {
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -sorted -integer -exact $m4_tracks $center] < 0} {
      incr off_track
    }
  }
  result [expr {$off_track == 0}] "macro pins on M4 tracks" "[$inst getName], $off_track pins off the tracks"
}

# power straps and vias on M4 and M5 clear of each pin edge
foreach inst $macros {
  set box [$inst getBBox]
  set outside [expr {round($pin_keepout_outside * $dbu)}]
  set inside [expr {round($pin_keepout_inside * $dbu)}]
  if {[dict get $macro_pin_side [[$inst getMaster] getName]] eq "west"} {
    set strip [list [expr {[$box xMin] - $outside}] [expr {[$box xMin] + $inside}]]
  } else {
    set strip [list [expr {[$box xMax] - $inside}] [expr {[$box xMax] + $outside}]]
  }
  lassign $strip x1 x2
  set y1 [expr {[$box yMin] - round($macro_halo * $dbu)}]
  set y2 [expr {[$box yMax] + round($macro_halo * $dbu)}]
  set blocking 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {[lsearch -regexp $layers {^M[45]$}] < 0} {
          continue
        }
        if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
          incr blocking
        }
      }
    }
  }
  result [expr {$blocking == 0}] "pin edge clear of power" "[$inst getName], $blocking power shapes on M4 or M5"
}

# macro edges flush with the core where the floorplan puts them
foreach inst $macros {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      result [expr {[$box yMin] == [$core yMin]}] "bank flush south" [$inst getName]
    }
    fakeram_256x128 {
      result [expr {[$box yMax] == [$core yMax]}] "table flush north" [$inst getName]
    }
  }
}
set east_edge 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
result [expr {$east_edge == [$core xMax]}] "table flush east" [um $east_edge]

# channels between macros
set narrowest 1e9
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [um [expr {max($dx, $dy)}]]
    if {$gap < $narrowest} {
      set narrowest $gap
      set pair "[$first getName] [$second getName]"
    }
  }
}
result [expr {$narrowest >= $min_channel - 1e-6}] "macro channels, no overlap" [format "narrowest %.3f um (%s)" $narrowest $pair]

# keep-outs: no row within the halo of a macro, and once legalized no cell either
set halo [expr {round($macro_halo * $dbu)}]
proc in_halo {box macro_box} {
  global halo
  return [expr {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
                [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo}]
}
set rows_inside 0
foreach inst $macros {
  foreach row [$block getRows] {
    if {[in_halo [$row getBBox] [$inst getBBox]]} {
      incr rows_inside
    }
  }
}
result [expr {$rows_inside == 0}] "macro keep-outs, rows" "$rows_inside rows within $macro_halo um of a macro"
set row_bottom [[lindex [$block getRows] 0] getOrigin]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach cell $cells {
  lassign [$cell getLocation] x y
  if {($x - [lindex $row_bottom 0]) % $site_dbu != 0} {
    set legal 0
    break
  }
}
if {$legal} {
  set intruders 0
  foreach inst $macros {
    foreach cell $cells {
      if {[in_halo [$cell getBBox] [$inst getBBox]]} {
        incr intruders
        if {$intruders <= 5} {
          puts "  [$cell getName] within the halo of [$inst getName]"
        }
      }
    }
  }
  result [expr {$intruders == 0}] "macro keep-outs, cells" "$intruders cells within $macro_halo um of a macro"
} else {
  puts "check_floorplan: note: cells are not legalized yet, so only the rows are held to the keep-outs"
}

# pins: side by interface, layers, lane order
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  set best 1e18
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}
set wrong {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    fe_* { set expected west }
    cr_* { set expected east }
    reg_* - cfg_clk - rst_cfg_n { set expected north }
    default { set expected south }
  }
  set side [pin_side $bterm]
  if {$side ne $expected} {
    lappend wrong "$name on $side"
  }
  if {$expected eq "east" && [[$bterm getBBox] yMax] > [$die yMin] + [$die dy] / 2} {
    lappend wrong "$name in the north half"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_level $top_signal_layer]} {
        lappend high $name
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] "pin sides" [expr {[llength $wrong] ? [lrange $wrong 0 9] : "every pin on its side"}]
result [expr {[llength $high] == 0}] "pin layers" [expr {[llength $high] ? [lrange $high 0 9] : "all on $top_signal_layer or below"}]

set previous_top -1e18
for {set lane 0} {$lane < 4} {incr lane} {
  set positions {}
  foreach bterm [$block getBTerms] {
    if {[string match "fe_lane${lane}_*" [$bterm getName]] || [$bterm getName] eq "fe_clk$lane"} {
      lappend positions [list [[$bterm getBBox] yMin] [$bterm getName]]
    }
  }
  set positions [lsort -integer -index 0 $positions]
  set rank [lsearch -index 1 $positions fe_clk$lane]
  set middle [expr {([llength $positions] - 1) / 2.0}]
  result [expr {abs($rank - $middle) <= 1}] "lane $lane clock pin in the middle" "position $rank of [llength $positions]"
  if {$lane > 0} {
    result [expr {[lindex $positions 0 0] > $previous_top}] "lane $lane pins above lane [expr {$lane - 1}]" \
      "lowest at [um [lindex $positions 0 0]] um"
  }
  set previous_top [lindex $positions end 0]
}

# signal wires, if routed, stay on the signal layers
set high_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_level $top_signal_layer]} {
      incr high_nets
      break
    }
  }
}
result [expr {$high_nets == 0}] "signal wires" "$high_nets nets above $top_signal_layer"

# supplies: every supply pin on a net of its kind
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] on no $type net"
      }
    }
  }
}
result [expr {$loose == 0}] "supply pins" "$loose unconnected"

# scan: every flop but the reset synchronizers is a scan flop
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
    incr plain
  }
}
result [expr {$plain == 0}] "scan flops" "$plain flip-flops without scan"

# follow a net through buffers and inverters to the pins that it reaches, each with its kind
proc reached {net} {
  set pins {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      lappend pins port $bterm
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins pin $iterm
      }
    }
  }
  return $pins
}

# trace a clock pin to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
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
    set iterm [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return {}
    }
  }
}

# scan enable reaches every SE pin
set enabled 0
foreach {kind pin} [reached [[$block findBTerm scan_en] getNet]] {
  if {$kind eq "pin" && [[$pin getMTerm] getName] eq "SE" && [string match SDF* [[[$pin getInst] getMaster] getName]]} {
    incr enabled
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
result [expr {$enabled == $scan_total}] "scan enable" "$enabled of $scan_total SE pins on scan_en"

# walk each chain from scan_in to scan_out
set visited [dict create]
set lengths [dict create]
dict for {port chains} $scan_domains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set ended 0
    set problem ""
    while {$net ne "NULL" && [llength $order] <= $scan_total} {
      set next ""
      set latch ""
      foreach {kind pin} [reached $net] {
        if {$kind eq "port" && [$pin getName] eq "scan_out\[$chain\]"} {
          set ended 1
        } elseif {$kind eq "pin" && [[$pin getMTerm] getName] eq "SI"} {
          set next [$pin getInst]
        } elseif {$kind eq "pin" && [[$pin getMTerm] getName] eq "D" && [string match DLL* [[[$pin getInst] getMaster] getName]]} {
          set latch [$pin getInst]
        }
      }
      if {$latch ne "" && $next eq ""} {
        lappend order $latch
        set net [[$latch findITerm Q] getNet]
        continue
      }
      if {$ended || $next eq ""} {
        break
      }
      lappend order $next
      set net [[$next findITerm QN] getNet]
    }

    # edges: rising at both ends, falling stages only right behind a lockup latch
    set edges {}
    set flops 0
    foreach inst $order {
      lassign [clock_port [$inst findITerm CLK]] source inverted
      if {$source ne $port} {
        set problem "[$inst getName] on $source"
      }
      if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend edges latch
        continue
      }
      incr flops
      dict incr visited [$inst getName]
      lappend edges [expr {[string match SDFL* [[$inst getMaster] getName]] != $inverted ? "fall" : "rise"}]
    }
    set pattern [regsub -all {(rise ?)+} [regsub -all {(fall ?)+} $edges "F "] "R "]
    if {[string trim $pattern] ni {"R" "R latch F R"}} {
      set problem "edge order [string trim $pattern]"
    }
    if {!$ended} {
      set problem "does not reach scan_out\[$chain\]"
    } elseif {[llength $order] > 0 && [regexp $scan_first_stage [[lindex $order end] getName]]} {
      set problem "ends on the synchronizer stage [[lindex $order end] getName]"
    }
    dict set lengths $chain $flops
    result [expr {$problem eq "" && $flops > 0}] "scan chain $chain" \
      "$flops flops on $port[expr {$problem eq "" ? "" : ", $problem"}]"
  }
}
set twice 0
dict for {name count} $visited {
  if {$count > 1} {
    incr twice
  }
}
result [expr {[dict size $visited] == $scan_total && $twice == 0}] "scan coverage" \
  "[dict size $visited] of $scan_total scan flops on a chain, $twice on two"
set core_lengths [lmap chain [dict get $scan_domains core_clk] {dict get $lengths $chain}]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
result [expr {$longest - $shortest <= 0.02 * $longest + 1}] "core chains balanced" "$shortest to $longest flops"

# verdict
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
