# Hand-off views of the final database
set flow [file dirname [info script]]
source $flow/settings/common.tcl
source $flow/settings/corners.tcl
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]
source $platform_dir/liberty_suppressions.tcl

set from_dir $::env(HANDOFF_FROM)
set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

proc fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

foreach file [list $from_dir/6_final.odb $from_dir/6_final.spef] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# abstract of the frozen outline
# The tool obstructs every occupied layer in full, M9 too, where the supply
# straps are the block's power pins. That M9 obstruction is taken out, so that
# the top level can join its straps to the pins, and any M9 shape that is not
# a pin keeps an obstruction of its own.
if {$step eq "abstract"} {
  read_db $from_dir/6_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set raw $handoff_dir/abstract_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  # find M9 shapes outside the supply pins
  set pin_boxes {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      fail "no $net pin in the database"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set loose {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set inside 0
        foreach pin $pin_boxes {
          lassign $pin x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend loose [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
  }
  puts "handoff: [llength $pin_boxes] M9 supply pin shapes, [llength $loose] M9 shapes outside them"

  # rewrite the M9 obstruction
  set channel [open $raw]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      if {[llength $loose]} {
        lappend out "    LAYER M9 ;" {*}$loose
      }
      set in_obs 0
      set skip 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M9"}]
    }
    if {!$skip} {
      lappend out $line
    }
  }
  set lef $handoff_dir/$design_top.lef
  set channel [open $lef w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  file delete $raw

  # check the supply pins and the obstructions
  set text [join $out "\n"]
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;\\s+PORT\\s+LAYER M9 ;" $text]} {
      fail "$lef has no $net pin of use $use on M9"
    }
  }
  regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![regexp "LAYER $layer ;" $obstructions]} {
      fail "$lef has no obstruction on $layer"
    }
  }
  puts "handoff: wrote $lef with VDD and VSS pins on M9 and obstructions on M1 to M8"
  exit
}

# timing model at one corner
# The drivers that the constraints put on the ports stay out of the model, as
# in the flow's own views, because the top level has its own. The extracted
# parasitics are read back from the SPEF, since extraction alone does not hand
# them to the timer.
if {$step eq "model"} {
  source $flow/../scripts/block_timing.tcl
  set corner $::env(HANDOFF_CORNER)
  if {[catch {read_block $from_dir/6_final.odb $from_dir/6_final.spef $::env(SDC_FILE) $corner} message]} {
    fail $message
  }
  file mkdir $handoff_dir/work
  set raw $handoff_dir/work/${design_top}_${corner}_tool.lib
  write_timing_model -library_name ${design_top}_$corner $raw
  puts "handoff: wrote the tool's $corner timing model"

  # set every arc to the block's own figure
  # The tool's check arcs came out up to 19 ps optimistic on setup and 23 ps
  # on hold against the block's own paths, and its output delays up to 11 ps
  # short (route-07, SS), so each check arc takes the block's figure and each
  # output table is shifted to it at the 10 fF that the constraints load the
  # outputs with. An arc that ends in no clocked check in the block (resets
  # and scan inputs under set_max_delay, scan outputs that are cut) keeps the
  # tool's value.
  set output_load 10.0
  set channel [open $raw]
  set text [read $channel]
  close $channel
  set out ""
  set position 0
  set replaced 0
  set kept [dict create]
  set shifts [dict create]
  while {[set start [string first "timing() \{" $text $position]] >= 0} {
    set pin_start [string last "pin(\"" $text $start]
    regexp -start $pin_start {pin\("([^"]+)"\)} $text -> port
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
      set character [string index $text $end]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
        if {!$depth} {
          break
        }
      }
    }
    set group [string range $text $start $end]
    append out [string range $text $position [expr {$start - 1}]]
    set position [expr {$end + 1}]
    regexp {related_pin\s*:\s*"([^"]+)"} $group -> clock
    regexp {timing_type\s*:\s*(\w+)} $group -> type

    if {[string match *clock_tree_path $type]} {
      append out $group
      continue
    }
    set figures {}
    foreach transition {rise fall} {
      lappend figures [block_arc $port $clock $type $transition]
    }
    if {"" in $figures} {
      dict lappend kept $type $port
      append out $group
      continue
    }
    foreach transition {rise fall} figure $figures {
      if {$type eq "rising_edge"} {
        regexp "cell_$transition\\(\\w+\\)\\s*.\\s*index_1\\(\"(\[^\"\]+)\"\\);\\s*values\\(\"(\[^\"\]+)\"\\)" $group -> index values
        set shift [expr {$figure - [table_at $index $values $output_load]}]
        set shifted [join [lmap value [split [string map {" " ""} $values] ,] {format %.5f [expr {$value + $shift}]}] ", "]
        regsub "(cell_$transition\\(\\w+\\)\\s*.\\s*index_1\\(\"\[^\"\]+\"\\);\\s*values\\(\")\[^\"\]+" $group "\\1$shifted" group
      } else {
        regexp "${transition}_constraint\\(scalar\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"" $group -> value
        set shift [expr {$figure - $value}]
        regsub "(${transition}_constraint\\(scalar\\)\\s*.\\s*values\\(\")\[^\"\]+" $group "\\1[format %.5f $figure]" group
      }
      set key "$clock $type"
      if {![dict exists $shifts $key] || abs($shift) > abs([dict get $shifts $key])} {
        dict set shifts $key $shift
      }
    }
    incr replaced
    append out $group
  }
  append out [string range $text $position end]

  set lib $handoff_dir/${design_top}_$corner.lib
  set channel [open $lib w]
  puts -nonewline $channel $out
  close $channel
  dict for {key shift} $shifts {
    puts [format "handoff: %-28s largest change %7.2f ps" $key $shift]
  }
  dict for {type ports} $kept {
    set ports [lsort -dictionary -unique $ports]
    puts "handoff: $type arcs of [llength $ports] ports keep the tool's values: [join $ports { }]"
  }
  puts "handoff: wrote $lib with $replaced arcs from the block's own timing"
  exit
}

fail "unknown step $step"
