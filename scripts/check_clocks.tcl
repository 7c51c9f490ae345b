# Clock insertion delay and skew check
set clock_names {core_clk fe_clk0 fe_clk1 fe_clk2 fe_clk3 cfg_clk}
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/4_detail_place.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set flow [file dirname [info script]]/../flow

proc fail {message} {
  puts "check_clocks: FAIL $message"
  exit 1
}

foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail "no parasitics $spef_file"
}

# read the design at the slow corner
source $flow/settings/common.tcl
source $platform_dir/liberty_suppressions.tcl
puts "check_clocks: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
puts "check_clocks: reading the slow-corner Liberty"
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# walk each clock from its port through buffers, inverters and clock gates
# Each sink keeps the parity of the inverters in front of it.
proc walk {port} {
  set sinks {}
  set buffers 0
  set gates 0
  set others {}
  set queue [list [list [get_nets $port] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        incr buffers
        set parity [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
      } elseif {[string match ICG* $master]} {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          lappend others [get_full_name $pin]
          continue
        }
        incr gates
        set parity $inverted
      } elseif {[get_property $pin is_register_clock] || [string match fake* $master]} {
        lappend sinks [list $pin $inverted $master]
        continue
      } else {
        lappend others [get_full_name $pin]
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend queue [list $next $parity]
        }
      }
    }
  }
  return [list $sinks $buffers $gates $others]
}

set trees [dict create]
set untreed {}
foreach name $clock_names {
  if {[get_ports -quiet $name] eq ""} {
    fail "no port $name"
  }
  lassign [walk $name] sinks buffers gates others
  if {[llength $sinks] == 0} {
    fail "$name reaches no register"
  }
  if {[llength $others] > 0} {
    fail "$name reaches [llength $others] pins that are neither clock pins nor tree cells, such as [lindex $others 0]"
  }
  puts [format "check_clocks: %-8s %5d sinks, %4d buffers and inverters, %2d clock gates" $name [llength $sinks] $buffers $gates]
  dict set trees $name $sinks
  if {$buffers == 0} {
    lappend untreed $name
  }
}
if {[llength $untreed] > 0} {
  fail "no clock tree: $untreed drive their sinks with no buffer between port and register"
}

# time the clocks as the flow does after the tree
set ::clock_tree_built 1
puts "check_clocks: reading $sdc_file"
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
  puts "check_clocks: reading extracted parasitics $spef_file"
  read_spef $spef_file
} else {
  puts "check_clocks: no SPEF given, parasitics estimated from placement"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# latency of each sink's active edge, late, from the clock port
# Falling-edge flip-flops and the low-transparent lockup latches act on the
# falling edge, so their latency counts from the clock's falling edge.
set failures 0
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "$sdc_file defines no clock $name"
  }
  set half_period [expr {[get_property $clock period] / 2.0}]
  set latencies {}
  foreach sink [dict get $trees $name] {
    lassign $sink pin inverted master
    set edge [expr {[regexp {^(SDFL|DFFL|DLL)} $master] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no arrival of $name at [get_full_name $pin]"
    }
    set source_fall [expr {($edge eq "fall") != $inverted}]
    lappend latencies [list [expr {$arrival - ($source_fall ? $half_period : 0.0)}] [get_full_name $pin]]
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest first_pin
  lassign [lindex $latencies end] latest last_pin
  set skew [expr {$latest - $earliest}]
  set ok [expr {$latest <= $insertion_limit_ps && $skew <= $skew_limit_ps}]
  puts [format "check_clocks: %s %-8s insertion %6.1f ps (limit %.0f), skew %5.1f ps (limit %.0f), %d sinks" \
    [expr {$ok ? "PASS" : "FAIL"}] $name $latest $insertion_limit_ps $skew $skew_limit_ps [llength $latencies]]
  puts "check_clocks:          latest $last_pin, earliest $first_pin"
  if {!$ok} {
    incr failures
  }
}

# verdict
if {$failures > 0} {
  fail "$failures of [llength $clock_names] clocks over their insertion or skew limit"
}
puts "check_clocks: PASS every clock within $insertion_limit_ps ps insertion and $skew_limit_ps ps skew"
