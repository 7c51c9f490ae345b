# Timing model check
set odb_file $::env(CHECK_ODB)
set spef_file $::env(CHECK_SPEF)
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set corner $::env(CHECK_CORNER)
set model_file $::env(CHECK_MODEL)
set flow [file dirname [info script]]/../flow

# A model arc may differ from the block's own figure by at most this much.
# The model is written from the same timer, so rounding and the interpolation
# of an output table at the port load are the only honest differences, well
# under 0.1 ps. The limit stays below the block's smallest signed-off slack
# (+1.9 ps of hold at FF), so an error that the limit lets through cannot hide
# a violation at the top level.
set tolerance_ps 1.0

# The constraints load every output with 10 fF.
set output_load 10.0

# ports probed, with their clock
set probes {
  fe_lane0_i[0]  fe_clk0  input
  fe_lane3_q[7]  fe_clk3  input
  cr_phase[0]    core_clk input
  cr_sym0_i[0]   core_clk output
  cr_pls_code[5] core_clk output
  reg_wdata[0]   cfg_clk  input
  reg_req        cfg_clk  input
  reg_rdata[0]   cfg_clk  output
  reg_ack        cfg_clk  output
}

proc fail {message} {
  puts "check_models: FAIL $message"
  exit 1
}

foreach file [list $odb_file $spef_file $sdc_file $model_file] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# read the model's arcs
# {port {related type} {rise fall}}: a check arc gives its two constraints,
# an output arc its rise and fall delay at the output load.
source [file dirname [info script]]/block_timing.tcl
set channel [open $model_file]
set text [read $channel]
close $channel
if {![regexp {library\s*\(\s*(\S+?)\s*\)} $text -> library]} {
  fail "$model_file is not a Liberty library"
}
puts "check_models: model $library from $model_file"
set model [dict create]
foreach {port _ _} $probes {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    fail "$model_file has no pin $port"
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  foreach timing [lrange [split [string map {"timing()" \x01} $pin_text] \x01] 1 end] {
    if {![regexp {related_pin\s*:\s*"([^"]+)"} $timing -> related] ||
        ![regexp {timing_type\s*:\s*(\w+)} $timing -> type]} {
      continue
    }
    if {[regexp {rise_constraint\(scalar\)\s*\{\s*values\("([^"]+)"\)} $timing -> rise] &&
        [regexp {fall_constraint\(scalar\)\s*\{\s*values\("([^"]+)"\)} $timing -> fall]} {
      dict set model $port [list $related $type] [list $rise $fall]
    } elseif {[regexp {cell_rise\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $timing -> rise_index rise_values] &&
              [regexp {cell_fall\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $timing -> fall_index fall_values]} {
      dict set model $port [list $related $type] [list \
        [table_at $rise_index $rise_values $output_load] [table_at $fall_index $fall_values $output_load]]
    }
  }
}

# read the block at the model's corner
set_thread_count 4
puts "check_models: reading $odb_file at the $corner corner"
if {[catch {read_block $odb_file $spef_file $sdc_file $corner} message]} {
  fail $message
}

# compare
set failures 0
set compared 0
puts [format "check_models: %-15s %-9s %-14s %-4s %9s %9s %7s" port clock arc data model block diff]
foreach {port clock direction} $probes {
  if {![dict exists $model $port]} {
    puts "check_models: FAIL $port has no arc in the model"
    incr failures
    continue
  }
  set types [expr {$direction eq "input" ? {setup_rising hold_rising setup_falling hold_falling} : {rising_edge}}]
  foreach type $types {
    set key [list $clock $type]
    set model_values [expr {[dict exists $model $port $key] ? [dict get $model $port $key] : ""}]
    foreach transition {rise fall} model_value $model_values {
      set block_value [block_arc $port $clock $type $transition]
      if {$model_value eq "" && $block_value eq ""} {
        continue
      }
      if {$model_value eq "" || $block_value eq ""} {
        puts "check_models: FAIL $port $type $transition: [expr {$model_value eq "" ? "no model arc" : "no path in the block"}]"
        incr failures
        continue
      }
      set diff [expr {$model_value - $block_value}]
      set verdict [expr {abs($diff) > $tolerance_ps ? "FAIL" : "ok"}]
      puts [format "check_models: %-15s %-9s %-14s %-4s %9.2f %9.2f %7.2f %s" \
        $port $clock $type $transition $model_value $block_value $diff $verdict]
      incr compared
      if {$verdict eq "FAIL"} {
        puts "check_models: FAIL $port $type $transition differs by [format %.2f $diff] ps, more than $tolerance_ps"
        incr failures
      }
    }
  }
}
if {$compared < 20} {
  fail "only $compared arcs compared"
}
if {$failures} {
  fail "$failures of the arcs of $library outside $tolerance_ps ps"
}
puts "check_models: PASS $compared arcs of $library within $tolerance_ps ps of the block at the $corner corner"
