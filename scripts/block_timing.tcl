# Block timing for the hand-off models

# flow settings and the corners' libraries
set flow [file dirname [file dirname [file normalize [info script]]]]/flow
source $flow/settings/common.tcl
source $flow/settings/corners.tcl
source $platform_dir/liberty_suppressions.tcl

# read the final database at one corner with its extracted parasitics
proc read_block_corner {odb_file spef_file corner} {
  global cell_libs fast_cell_libs macro_libs
  switch $corner {
    slow {
      set libs $cell_libs
    }
    fast {
      set libs $fast_cell_libs
    }
    typical {
      set libs {}
      foreach lib $cell_libs {
        lappend libs [lindex [lsort [glob [regsub {_SS_nldm_[0-9]+} $lib {_TT_nldm_*}]]] 0]
      }
    }
    default {
      error "unknown corner $corner"
    }
  }
  read_db $odb_file
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  read_spef $spef_file
}

# Read the final database at one corner with its extracted parasitics and the
# constraints without the port drivers, which the models leave to the top level.
proc read_block {odb_file spef_file sdc_file corner} {
  read_block_corner $odb_file $spef_file $corner

  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $sdc_file
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
  set_propagated_clock [all_clocks]
}

# Block's own figure for one model arc, in ps, or empty where no timing check
# of that kind starts or ends at the port.
# A setup constraint is the data delay from the pin less the capture clock
# latency plus the flip-flop's setup time, a hold constraint the capture clock
# latency less the data delay plus the hold time, each the worst over every
# capture flip-flop of that clock edge. The clock-to-output delay is the
# arrival at the pin after the launching edge at the clock pin. Paths under a
# set_max_delay are left out, because no clock edge checks them.
proc block_arc {port clock type transition} {
  if {$type eq "rising_edge"} {
    foreach path_end [find_timing_paths -${transition}_to [get_ports $port] -path_delay max -group_path_count 1] {
      if {![$path_end is_path_delay] && [get_name [$path_end target_clk]] eq $clock} {
        return [sta::time_sta_ui [$path_end data_arrival_time]]
      }
    }
    return ""
  }
  set path_delay [expr {[string match hold* $type] ? "min" : "max"}]
  set edge [expr {[string match *_rising $type] ? "^" : "v"}]
  set worst ""
  foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $path_delay \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock
        || [[$path_end target_clk_edge] transition] ne $edge} {
      continue
    }
    set start [get_property [lindex [get_property $path_end points] 0] arrival]
    set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    set margin [sta::time_sta_ui [$path_end margin]]
    set value [expr {$path_delay eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Delay of an output table at one load, interpolated on the load index.
proc table_at {index values load} {
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$load <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
