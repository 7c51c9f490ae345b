# SLVT share check
set limit_pct 35.0
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/4_detail_place.odb"}]

proc fail {message} {
  puts "check_slvt: FAIL $message"
  exit 1
}

if {![file readable $odb_file]} {
  fail "no database $odb_file"
}
puts "check_slvt: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no design"
}

# count standard cells by threshold voltage
# Fill, decap and taps are physical cells without a threshold choice, and
# macros are not standard cells, so all of them stay out of the count.
set counts [dict create L 0 R 0 SL 0]
set left_out [dict create fill_decap 0 tap 0 macro 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr left_out macro
    continue
  }
  switch [$master getType] {
    CORE_SPACER {
      dict incr left_out fill_decap
      continue
    }
    CORE_WELLTAP {
      dict incr left_out tap
      continue
    }
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr left_out fill_decap
    continue
  }
  if {[regexp {^TAPCELL} $name]} {
    dict incr left_out tap
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  dict incr counts $vt
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells of unknown threshold voltage, such as [lsort -unique [lrange $unknown 0 4]]"
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "no standard cells in $odb_file"
}
puts [format "check_slvt: counted %d standard cells; left out %d fill and decap, %d taps, %d macros" \
  $total [dict get $left_out fill_decap] [dict get $left_out tap] [dict get $left_out macro]]
foreach vt {SL L R} {
  puts [format "check_slvt:   %-4s %7d cells  %5.1f%%" ${vt}VT [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}

# verdict
set share [expr {100.0 * [dict get $counts SL] / $total}]
set figures [format "SLVT %.1f%% of %d cells (%d), limit %.0f%%" $share $total [dict get $counts SL] $limit_pct]
if {$share > $limit_pct} {
  fail $figures
}
puts "check_slvt: PASS $figures"
