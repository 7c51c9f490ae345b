# Outline and utilization check
set target_aspect 1.3
set aspect_tolerance 0.01
set target_utilization_pct 54.0
set utilization_tolerance_pct 1.0
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/4_detail_place.odb"}]
set growth [expr {[info exists ::env(CHECK_GROWTH)] ? $::env(CHECK_GROWTH) : 0.0}]
set failures 0

# read the frozen outline, and the growth that the floorplan assumed for a
# database before the tree
set assumed_growth $growth
source [file dirname [info script]]/../flow/settings/floorplan.tcl
set frozen_width $die_width
set frozen_height $die_height
if {$assumed_growth ne "settings"} {
  set growth $assumed_growth
}

proc fail {message} {
  puts "check_outline: FAIL $message"
  exit 1
}

proc result {ok figures} {
  global failures
  if {$ok} {
    puts "check_outline: PASS $figures"
  } else {
    puts "check_outline: FAIL $figures"
    incr failures
  }
}

if {![string is double -strict $growth] || $growth < 0.0} {
  fail "CHECK_GROWTH must be a fraction or 'settings', not '$growth'"
}
if {![file readable $odb_file]} {
  fail "no database $odb_file"
}
puts "check_outline: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# outline: the die is the block's outline, the core follows it inside the margin
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  fail "$odb_file has no core area"
}
foreach {what box} [list die $die core $core] {
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  set aspect [expr {$height / $width}]
  set deviation [expr {abs($aspect / $target_aspect - 1.0)}]
  result [expr {$deviation <= $aspect_tolerance}] \
    [format "%s %.3f x %.3f um, %.4f tall to wide, %.2f%% from %.1f (tolerance %.0f%%)" \
      $what $width $height $aspect [expr {100.0 * $deviation}] $target_aspect [expr {100.0 * $aspect_tolerance}]]
}

# outline against the frozen one
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
result [expr {abs($die_width - $frozen_width) * $dbu < 0.5 && abs($die_height - $frozen_height) * $dbu < 0.5}] \
  [format "die %.3f x %.3f um, %.1f um2, frozen outline %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width * $die_height}] $frozen_width $frozen_height]

# utilization: standard cells without fill and decap, and macros, over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  fail "no standard cells in $odb_file"
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "check_outline: %d standard cells %.1f um2 (taps included), %d macros %.1f um2, core %.1f um2" \
  $cells $cell_area $macros $macro_area $core_area]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$growth > 0.0} {
  # A database before the clock tree and repair is judged with the growth that
  # they will add to the standard cells.
  set judged [expr {100.0 * ($cell_area * (1.0 + $growth) + $macro_area) / $core_area}]
  set figures [format "utilization %.1f%%, %.1f%% with %.0f%% growth, target %.1f%% +- %.1f" \
    $utilization $judged [expr {100.0 * $growth}] $target_utilization_pct $utilization_tolerance_pct]
} else {
  set judged $utilization
  set figures [format "utilization %.1f%%, target %.1f%% +- %.1f" $utilization $target_utilization_pct $utilization_tolerance_pct]
}
result [expr {abs($judged - $target_utilization_pct) <= $utilization_tolerance_pct}] $figures

# verdict
if {$failures > 0} {
  puts "check_outline: FAIL $failures of 4 figures out of their targets"
  exit 1
}
puts "check_outline: PASS outline and utilization on target"
