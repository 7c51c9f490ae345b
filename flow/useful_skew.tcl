# Useful skew: a later clock at capture flip-flops that miss setup, an earlier
# one at the flip-flops that launch them
#
# The clock tree stage runs both once its own setup repair is done, on
# estimated wires, so that global and detailed routing route the new clock
# nets with the rest. The ECO does not: it times a new net without wires. On
# route-04 a BUFx2 of RVT read 11 ps there and came out at 21 to 45 ps once
# routed; on route-05 the ECO's launch buffers took the setup estimate from
# -20.3 to -3.6 ps, and once routed u_nco.pilot_adjust_valid launched at
# 274.6 ps, as before them (275.2 ps).
#
# The core tree clocks its flip-flops between about 230 and 290 ps at the slow
# corner. The paths that still miss setup launch late and capture early: on
# route-03 each of the 19 failing endpoints was captured 30 to 60 ps before
# its launch. Each such capture flip-flop gets one buffer of its own between
# its leaf clock net and its clock pin, when the paths that it launches have
# the slack to give. Hold at its data pin is repaired afterwards like any
# other.

# a clock buffer of its own for the clock pins in iterms, driven from
# input_net and placed at x y (database units); returns the buffer
proc own_clock_buffer {master name input_net iterms x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the worst setup slack (ps) at the slow corner of the paths that the
# arguments select, or 1e30 if none
proc worst_path_slack {args} {
  global slow_corner
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 1 \
    -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

proc delay_capture_clocks {stage} {
  global slow_corner skew_buffer_cell skew_margin skew_endpoints skew_target
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # note the failing endpoints first, since a new buffer leaves the found paths stale
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count $skew_endpoints \
    -endpoint_path_count 1 -slack_max $skew_target -sort_by_slack] {
    set inst [sta::sta_to_db_inst [[$path pin] instance]]
    if {![dict exists $endpoints $inst]} {
      dict set endpoints $inst [expr {[$path slack] * 1e12}]
    }
  }
  set count 0
  dict for {inst slack} $endpoints {
    # the database's name, whose brackets are escaped, also serves as a pattern
    set inst_name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      puts [format "useful skew: %s %.1f ps, no flip-flop" $inst_name $slack]
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      puts [format "useful skew: %s %.1f ps, no clock pin" $inst_name $slack]
      continue
    }
    # what the flip-flop's own paths can give
    set give [worst_path_slack -from [get_cells $inst_name]]
    if {$give < $skew_margin} {
      puts [format "useful skew: %s %.1f ps, its own paths have %.1f ps" $inst_name $slack $give]
      continue
    }
    lassign [$inst getLocation] x y
    set name ${stage}_useful_skew_buffer_[incr count]
    insert_buffer -buffer_cell $skew_buffer_cell -net [[$clock_iterm getNet] getName] \
      -load_pins [get_pins $inst_name/CLK] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "useful skew: %s %.1f ps, its own paths have %.1f ps, buffer %s" $inst_name $slack $give $name]
  }
  puts [format "useful skew: %d clock pins delayed, setup WNS now %.1f ps" $count \
    [sta::worst_slack -corner $slow_corner -max]]
  return $count
}

# An earlier clock at launch flip-flops of paths that still miss setup
#
# The paths that miss setup launch from flip-flops clocked 30 to 50 ps after
# the tree's mean, such as u_nco.pilot_adjust_valid, whose leaf
# buffer drove 24 sinks and took 48 ps. Each such flip-flop gets a buffer of
# its own, driven from the net ahead of its leaf buffer, as the leaf buffers
# are, and placed beside it, when the paths that it captures have the slack to
# give. Its clock then skips the loaded leaf net.

proc advance_launch_clocks {stage} {
  global slow_corner skew_margin skew_endpoints skew_target clock_buffers
  set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set starts [dict create]
  foreach path [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count $skew_endpoints \
    -endpoint_path_count 1 -slack_max $skew_target -sort_by_slack] {
    set start_pin [[[$path path] start_path] pin]
    if {[$start_pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$start_pin instance]]
    if {![dict exists $starts $inst]} {
      dict set starts $inst [expr {[$path slack] * 1e12}]
    }
  }
  set count 0
  dict for {inst slack} $starts {
    set inst_name [$inst getName]
    set clock_iterm [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      puts [format "early launch: %s %.1f ps, no flip-flop" $inst_name $slack]
      continue
    }
    # the leaf buffer and the net ahead of it
    set leaf_driver [[$clock_iterm getNet] getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      puts [format "early launch: %s %.1f ps, not on a leaf buffer" $inst_name $slack]
      continue
    }
    if {[llength [[$clock_iterm getNet] getITerms]] <= 2} {
      puts [format "early launch: %s %.1f ps, already on a buffer of its own" $inst_name $slack]
      continue
    }
    set trunk [[[$leaf_driver getInst] findITerm A] getNet]
    # what the flip-flop's own captures can give
    set give [worst_path_slack -to [get_pins $inst_name/D]]
    if {$give < $skew_margin} {
      puts [format "early launch: %s %.1f ps, the paths it captures have %.1f ps" $inst_name $slack $give]
      continue
    }
    set name ${stage}_early_launch_buffer_[incr count]
    lassign [$inst getLocation] x y
    own_clock_buffer $buffer_master $name $trunk [list $clock_iterm] $x $y
    puts [format "early launch: %s %.1f ps, the paths it captures have %.1f ps, buffer %s on %s" \
      $inst_name $slack $give $name [$trunk getName]]
  }
  puts [format "early launch: %d clock pins moved ahead of their leaf buffers, setup WNS now %.1f ps" $count \
    [sta::worst_slack -corner $slow_corner -max]]
  return $count
}
