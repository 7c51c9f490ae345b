# Scan-enable distribution
#
# scan_en reaches every scan flip-flop's SE pin, about 13,100 of them. Left to
# repair_design, it became a chain of about 200 large buffers, each driving 40
# to 80 SE pins over up to 44 um, 20 buffers deep: the slew at those pins was
# 0.24 to 0.30 ns at the fast corner once routed, against the limit of 0.32,
# and a layout that differed a little went over it (0.333 ns on 17 pins).
#
# Here the net becomes a tree by placement region: the loads are split in two
# at the median of the longer side of their bounding box until each group has
# at most a given fanout and a given half perimeter, and each group gets a
# buffer at its centre of gravity. The buffers' inputs are grouped the same way,
# level by level, until the port's own buffer drives few enough of them. The
# enable is a constant in both modes, so the tree's delay does not matter,
# only its slew and capacitance.

# split loads, each {iterm x y}, into groups of at most fanout loads whose
# bounding box has a half perimeter of at most span (dbu)
proc scan_enable_groups {loads fanout span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout && $width + $height <= $span} {
    return [list $loads]
  }
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  # sort by position, then by name, so that the split does not depend on the
  # order in which the loads were found
  set index [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $index [lsort -index 3 $loads]]
  set half [expr {[llength $loads] / 2}]
  return [concat [scan_enable_groups [lrange $loads 0 [expr {$half - 1}]] $fanout $span] \
            [scan_enable_groups [lrange $loads $half end] $fanout $span]]
}

# build the tree below the net that the port's buffer drives
# levels: a list of {cell fanout span_um}, the first for the buffers next to the
# loads; the last entry serves every level above.
proc build_scan_enable_tree {port levels report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "scan_enable: port $port drives nothing"
  }
  # start below the port's buffer
  set terms {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend terms $term
    }
  }
  if {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $terms 0] getInst] findITerm Y] getNet]
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$term getInst] getLocation] x y
    lappend loads [list $term $x $y "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }
  set lines [list "scan-enable tree of $port below net [$net getName]: [llength $loads] loads"]
  set level 0
  while {1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] cell fanout span_um
    set span [expr {round($span_um * $dbu)}]
    set groups [scan_enable_groups $loads $fanout $span]
    if {$level > 0 && ([llength $groups] == 1 || [llength $groups] == [llength $loads])} {
      break
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "scan_enable: no cell $cell"
    }
    set next {}
    set index 0
    set widest 0
    set largest 0
    foreach group $groups {
      # The buffer and its net take different names: where a net is named
      # like an instance, a SPEF node such as NAME:83 reads as a pin of the
      # instance, and the reader drops the elements at it (STA-1652).
      set name scan_enable_${level}_[incr index]
      set inst [odb::dbInst_create $block $master ${name}_buffer]
      set out [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      set xs {}
      set ys {}
      foreach load $group {
        lassign $load term x y
        $term disconnect
        $term connect $out
        incr sum_x $x
        incr sum_y $y
        lappend xs $x
        lappend ys $y
      }
      [$inst findITerm Y] connect $out
      [$inst findITerm A] connect $net
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y ${name}_buffer/A]
      set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      set largest [expr {max($largest, [llength $group])}]
    }
    lappend lines [format "level %d: %4d buffers %s, at most %2d loads and %.1f um half perimeter each" \
                     $level [llength $groups] $cell $largest [expr {double($widest) / $dbu}]]
    set loads $next
    incr level
  }
  lappend lines "net [$net getName] drives [llength $loads] buffers of level [expr {$level - 1}]"
  set file [open $report w]
  foreach line $lines {
    puts "scan_enable: $line"
    puts $file $line
  }
  close $file
}
