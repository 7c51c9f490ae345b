# Stand-alone constraints check
set odb_file $::env(CHECK_ODB)
set spef_file $::env(CHECK_SPEF)
set sdc_file $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set slack_file $::env(CHECK_SLACKS)
set compare [expr {[info exists ::env(CHECK_COMPARE)] && $::env(CHECK_COMPARE)}]
set flow [file dirname [info script]]/../flow

# The stand-alone files round each arrival to 0.1 ps, so a port slack may move
# by 0.05 ps and no more.
set tolerance_ps 0.1

# port groups, as the constraints list them
set groups {
  lanes        {fe_lane*}
  east_inputs  {cr_phase*}
  east_outputs {cr_sym* cr_valid* cr_slot* cr_pilot* cr_pls_code*}
  north_inputs {reg_req reg_we reg_addr* reg_wdata*}
  north_outputs {reg_ack reg_rdata*}
  scan_inputs  {scan_in*}
  scan_outputs {scan_out*}
  resets       {rst_*}
}

proc fail {message} {
  puts "check_sdc: FAIL $message"
  exit 1
}

foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
if {$compare && ![file readable $slack_file]} {
  fail "no slacks $slack_file to compare with"
}

# read the block at one corner
source [file dirname [info script]]/block_timing.tcl
set_thread_count 4
puts "check_sdc: reading $odb_file at the $corner corner with $sdc_file"
if {[catch {read_block_corner $odb_file $spef_file $corner} message]} {
  fail $message
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# worst slack from and to each group
set slacks [dict create]
foreach {name patterns} $groups {
  set ports [get_ports $patterns]
  foreach side {max min} {
    set worst ""
    foreach direction {from to} {
      foreach path_end [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    dict set slacks "$name $side" $worst
    puts [format "check_sdc: %-14s %s %s" $name $side [expr {$worst eq "" ? "unconstrained" : [format %.2f $worst]}]]
  }
}

if {!$compare} {
  set channel [open $slack_file w]
  puts $channel $slacks
  close $channel
  puts "check_sdc: wrote the slacks of $sdc_file to $slack_file"
  exit
}

# compare with the block's own constraints
set channel [open $slack_file]
set reference [read $channel]
close $channel
set failures 0
dict for {key slack} $reference {
  set own [dict get $slacks $key]
  if {$slack eq "" && $own eq ""} {
    continue
  }
  if {$slack eq "" || $own eq "" || abs($own - $slack) > $tolerance_ps} {
    puts "check_sdc: FAIL $key: [expr {$own eq "" ? "unconstrained" : [format %.2f $own]}] ps against\
      [expr {$slack eq "" ? "unconstrained" : [format %.2f $slack]}] ps from the block's constraints"
    incr failures
  }
}
if {$failures} {
  fail "$failures port groups of $sdc_file differ from the block's constraints by more than $tolerance_ps ps"
}
puts "check_sdc: PASS every port group of $sdc_file within $tolerance_ps ps of the block's constraints"
