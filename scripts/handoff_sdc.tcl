# Stand-alone constraints for the top level
set odb_file $::env(HANDOFF_ODB)
set spef_file $::env(HANDOFF_SPEF)
set sdc_file $::env(HANDOFF_SDC)
set out_file $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set run $::env(HANDOFF_RUN)
set flow [file dirname [info script]]/../flow

proc fail {message} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}

foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# read the design at one corner with its extracted parasitics
source [file dirname [info script]]/block_timing.tcl
set_thread_count 4
puts "handoff_sdc: reading $odb_file at the $corner corner"
if {[catch {read_block_corner $odb_file $spef_file $corner} message]} {
  fail $message
}

# apply the constraints as the flow does, to find the mean clock arrivals
set ::clock_tree_built 1
read_sdc $sdc_file
sta::worst_slack_cmd max

# Early or late arrival of the rising clock edge at a register's clock pin, in ps.
proc edge_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui $found]
}

# Register nearest the mean arrival of each clock, as at_mean_arrival chose it.
set arrivals [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  dict set arrivals $clock [list $label [edge_arrival $pin min] [edge_arrival $pin max] [mean_clock_arrival $clock]]
}

# record the constraints with the arrivals written out
# The file is evaluated again in an interpreter of its own, where the object
# queries return their own text and each constraint is written down as it is
# called, with every loop and variable resolved.
set recorder [interp create]
set ::lines {}
set ::environment {}
proc record {command args} {
  set words [list $command]
  foreach word $args {
    if {[regexp {^\[.*\]$} $word] || [regexp {^[-\w.]+$} $word]} {
      lappend words $word
    } else {
      lappend words "{$word}"
    }
  }
  if {$command in {set_driving_cell set_load set_input_transition}} {
    lappend ::environment [join $words]
  } else {
    lappend ::lines [join $words]
  }
}
proc query {command args} {
  return "\[$command[join [lmap word $args {expr {[regexp {^[-\w]+$} $word] ? " $word" : " {$word}"}}] {}]\]"
}
proc mean_arrival {clock} {
  return [list -clock $clock -mean_arrival $clock]
}

# A delay against the mean arrival becomes a delay against the clock edge:
# an input's arrival grows by the register's latency, an output's required
# time too, so an output delay shrinks by it. The late arrival serves -max
# and the early one -min, as with the reference pin.
proc port_delay {command args} {
  set index [lsearch $args -mean_arrival]
  if {$index < 0} {
    record $command {*}$args
    return
  }
  set clock [lindex $args [expr {$index + 1}]]
  set args [lreplace $args $index [expr {$index + 1}]]
  if {![dict exists $::arrivals $clock]} {
    fail "no mean arrival for $clock"
  }
  lassign [dict get $::arrivals $clock] label early late
  set sides {}
  foreach side {-min -max} {
    if {[lsearch $args $side] >= 0} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set value_index -1
  for {set i 0} {$i < [llength $args]} {incr i} {
    if {[string is double -strict [lindex $args $i]]} {
      set value_index $i
    }
  }
  if {$value_index < 0} {
    fail "no delay value in $command $args"
  }
  set value [lindex $args $value_index]
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set shifted [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set words [lreplace $args $value_index $value_index [format %.1f $shifted]]
    set words [lsearch -all -inline -not -exact $words -min]
    set words [lsearch -all -inline -not -exact $words -max]
    if {[lindex $words 0] eq "-clock"} {
      set words [linsert $words 2 $side]
    } else {
      set words [linsert $words 0 $side]
    }
    record $command {*}$words
  }
}

foreach command {get_ports get_clocks get_lib_cells get_pins get_cells all_inputs all_outputs all_clocks} {
  interp alias $recorder $command {} query $command
}
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
    set_max_delay set_min_delay set_false_path set_multicycle_path set_input_transition set_clock_latency} {
  interp alias $recorder $command {} record $command
}
foreach command {set_input_delay set_output_delay} {
  interp alias $recorder $command {} port_delay $command
}
interp alias $recorder at_mean_arrival {} mean_arrival
interp alias $recorder source {} return

# walk the file statement by statement
# A comment block is kept with the next statement that gives a constraint, and
# dropped when a statement gives environment first. The title line is the file's own.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set body {}
set pending {}
set statement ""
foreach line [lrange [split $text "\n"] 1 end] {
  if {$statement eq ""} {
    if {[regexp {^\s*#} $line] || ([string trim $line] eq "" && [llength $pending])} {
      lappend pending $line
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
  }
  append statement $line "\n"
  if {![info complete $statement]} {
    continue
  }
  set before [llength $::lines]
  set environment_before [llength $::environment]
  if {[catch {$recorder eval $statement} message]} {
    fail "cannot evaluate [string trim $statement]: $message"
  }
  set statement ""
  if {[llength $::lines] > $before} {
    while {[llength $pending] && [lindex $pending end] eq ""} {
      set pending [lrange $pending 0 end-1]
    }
    if {[llength $body] && [llength $pending]} {
      lappend body ""
    }
    lappend body {*}$pending {*}[lrange $::lines $before end]
    set pending {}
  } elseif {[llength $::environment] > $environment_before} {
    set pending {}
  }
}

# write the file
set channel [open $out_file w]
puts $channel "# vychegda-str [file rootname [file tail $sdc_file]] mode, $corner corner, stand-alone"
puts $channel "# Generated by scripts/handoff_sdc.tcl from $sdc_file and run $run; do not edit."
puts $channel ""
puts $channel "# mean clock arrivals"
puts $channel "# Every delay that [file tail $sdc_file] counts from the mean arrival of its"
puts $channel "# clock at the registers is written here against the clock edge, with the"
puts $channel "# arrival at the register nearest that mean added: the early one for -min and"
puts $channel "# the late one for -max. The arrivals come from run $run at the $corner corner,"
puts $channel "# with extracted parasitics and the environment at the end of this file (ps):"
puts $channel "#"
puts $channel [format "#   %-9s %8s %8s %8s  %s" clock mean early late register]
dict for {clock values} $arrivals {
  lassign $values label early late mean
  puts $channel [format "#   %-9s %8.1f %8.1f %8.1f  %s" $clock $mean $early $late $label]
}
puts $channel ""
puts $channel "# The clock trees are built, so every clock is propagated."
puts $channel "set_propagated_clock \[all_clocks\]"
puts $channel ""
foreach line $body {
  puts $channel $line
}
puts $channel ""
puts $channel "# ------------------------------------------------------------------------"
puts $channel "# environment assumed by the block"
puts $channel "# The top level replaces this part with its own drivers and loads. The"
puts $channel "# arrivals above were measured with it."
foreach line $::environment {
  puts $channel $line
}
close $channel
puts "handoff_sdc: wrote $out_file, [llength $body] lines and [llength $::environment] of environment"
