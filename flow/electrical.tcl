# Slew and capacitance of the routed block at one corner in one mode
#
# Reads a final database with its extracted parasitics at one corner, in a
# session of its own, with the mode's constraints, and writes the worst slew
# and capacitance against their limits. The session fails when either keeps
# less than ELECTRICAL_MARGIN percent of its limit, and when the report has no
# such figure to read.
#
# ELECTRICAL_ODB, ELECTRICAL_SPEF: database and parasitics
# ELECTRICAL_CORNER: slow, typical or fast; ELECTRICAL_MODE: func or shift
# ELECTRICAL_REPORT: the report to write; ELECTRICAL_MARGIN: percent, 5 if unset
source [file dirname [file dirname [file normalize [info script]]]]/scripts/block_timing.tcl
set_thread_count $thread_count

foreach name {ELECTRICAL_ODB ELECTRICAL_SPEF ELECTRICAL_CORNER ELECTRICAL_MODE ELECTRICAL_REPORT} {
  if {![info exists ::env($name)]} {
    error "electrical: $name is not set"
  }
}
set corner $::env(ELECTRICAL_CORNER)
set mode $::env(ELECTRICAL_MODE)
set margin [expr {[info exists ::env(ELECTRICAL_MARGIN)] ? $::env(ELECTRICAL_MARGIN) : 5.0}]
set sdc [file dirname $flow]/constraints/$mode.sdc
if {![file exists $sdc]} {
  error "electrical: no constraints for mode $mode"
}

read_block_corner $::env(ELECTRICAL_ODB) $::env(ELECTRICAL_SPEF) $corner
set ::clock_tree_built 1
read_sdc $sdc

# the worst pin of each check: pin, limit, value, slack
tee -variable text {report_check_types -max_slew -max_capacitance -digits 3}
set lines {}
set failed 0
foreach {check title unit} {slew "max slew" ps capacitance "max capacitance" fF} {
  set found [regexp -lineanchor "^$title\\s*\\n\\s*\\nPin\\s+Limit\\s+\\S+\\s+Slack\\s*\\n-+\\s*\\n(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" \
               $text -> pin limit value slack]
  if {!$found || ![string is double -strict $limit] || ![string is double -strict $value] || $limit <= 0} {
    error "electrical: no worst $check in the report of $mode at $corner"
  }
  set kept [expr {100.0 * ($limit - $value) / $limit}]
  set status [expr {$kept >= $margin ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    set failed 1
  }
  lappend lines [format "%s %-11s %-5s %-7s worst %.1f %s of %.1f at %s, %.1f%% of the limit kept (at least %.0f%%)" \
                   $status $check $mode $corner $value $unit $limit $pin $kept $margin]
}

set file [open $::env(ELECTRICAL_REPORT) w]
foreach line $lines {
  puts $file $line
  puts "electrical: $line"
}
close $file
if {$failed} {
  error "electrical: less than $margin% of a limit kept in $mode at $corner"
}
