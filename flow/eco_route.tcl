# Detailed routing, fill and timing of the ECO
#
# Runs in a session of its own on the database that flow/eco.tcl wrote, with
# its global routes. Every signal wire is taken off and the router routes the
# whole block again along the guides. Routing only the changed nets on
# route-05 stopped at a scan enable pin that the ECO had not touched
# (DRT-1231, no access point), and in the same session or in a fresh one the
# router then kept 1,359 violations spread over the block, most of them shorts
# and spacing on M2 and M3.
#
# Should the router still stop on a pin without access point, that net's
# wires are taken off in the database, which is written again, and the session
# ends with status 3, so that make starts the router afresh.
source [file dirname [info script]]/report.tcl
source $flow/settings/finish.tcl
source $flow/settings/eco.tcl

if {[file exists $eco_dir/nothing_to_repair]} {
  puts "eco_route: nothing was repaired, the final database stands"
  exit
}

# read the repaired design and both corners
read_stage $eco_dir/7_1_eco_place.odb
if {![grt::have_routes]} {
  error "eco_route: the database holds no global routes"
}

# take every signal wire off
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco_route: the wires of $unrouted nets taken off"

# route
file delete $out_dir/reports/eco_drc.rpt
utl::teeStringBegin
set failed [catch {
  detailed_route -droute_end_iter $droute_end_iter -output_drc $out_dir/reports/eco_drc.rpt -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error "eco_route: detailed routing failed: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "eco_route: the pin $pin has no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: no access point at $pin, the wires of [$net getName] taken off"
  }
  write_db $eco_dir/7_1_eco_place.odb
  puts "eco_route: database written again for a fresh router"
  exit 3
}
set violations 0
if {[file exists $out_dir/reports/eco_drc.rpt]} {
  set file [open $out_dir/reports/eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
  close $file
}

# fill again and write the repaired database, before extraction drops the router's patches
write_filled $eco_dir

# time the result
time_extracted $eco_dir/6_final.spef eco
report_stage eco_final [list "router violations $violations"]
if {$violations > 0} {
  file rename -force $eco_dir/6_final.odb $eco_dir/6_final_failed.odb
  error "eco_route: $violations router violations left"
}

# note whether the routed block keeps the margins that the ECO is for; make
# then runs another round from this output
set setup_slack [sta::worst_slack -corner $slow_corner -max]
set hold_slack [sta::worst_slack -min]
file delete $eco_dir/margins_missed
if {$setup_slack < $eco_keep_setup || $hold_slack < $eco_keep_hold} {
  set file [open $eco_dir/margins_missed w]
  puts $file [format "setup %.1f ps (keep %.1f), hold %.1f ps (keep %.1f)" $setup_slack $eco_keep_setup \
                $hold_slack $eco_keep_hold]
  close $file
  puts [format "eco_route: routed, setup %.1f ps and hold %.1f ps, below the %.1f and %.1f ps to keep" \
          $setup_slack $hold_slack $eco_keep_setup $eco_keep_hold]
}
