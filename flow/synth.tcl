# Synthesis
set settings [file dirname [info script]]/settings
source $settings/common.tcl
source $settings/synth.tcl
yosys -import

# Yosys and ABC take the run-time copies of the gzipped Liberty
set libs {}
foreach lib [concat $cell_libs $macro_libs] {
  if {[file extension $lib] eq ".gz"} {
    set lib $out_dir/lib/[file rootname [file tail $lib]]
  }
  lappend libs $lib
}
set seq_lib [lindex [lsearch -all -inline $libs *SEQ_[lindex $vt_list 0]VT*] 0]

# read cells as black boxes, then the design
foreach lib $libs {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design_top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_top

# generic synthesis, without the adder map
# Each module is mapped on its own and the netlist is flattened after ABC. On the
# whole flat design ABC alone ran for 17 minutes.
synth -noabc -top $design_top -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge

# keep register names for equivalence and scan
splitnets
yosys rename -wire t:\$_*DFF*

# map flip-flops to the first Vt, barring the cells without a scan twin
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# map logic for the core clock period
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $abc_delay_ps

# count cells by module, then flatten
tee -o $out_dir/reports/synth_stat_modules.txt stat {*}$lib_args
flatten

# clean up, tie constants, buffer feed-throughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# put the netlist in an order that does not depend on the run
# insbuf takes the feed-throughs in an order that differs from run to run of
# the same Yosys on the same inputs: runs of the release commit, two of them on
# one machine, gave netlists that differ only in which feed-through buffer
# got which number. The cell order of the netlist then differs, and so does
# every layout after it. Each buffer is named after the wire bit it drives, and
# the cells are written sorted by name.
set feed_dump $out_dir/reports/synth_feed_buffers.il
yosys tee -q -o $feed_dump dump t:[lindex $pass_buffer 0] n:\$auto\$insbuf* %i
set file [open $feed_dump]
set cell ""
set renamed 0
yosys cd $design_top
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*cell \S+ (\S+)$} $line -> name]} {
    set cell $name
  } elseif {$cell ne "" && [regexp {^\s*connect \\(\S+) \\?(\S+)(?: \[(\d+)\])?$} $line -> pin wire bit]
             && $pin eq [lindex $pass_buffer 2]} {
    yosys rename $cell [expr {$bit eq "" ? "${wire}_feed" : "${wire}\[$bit\]_feed"}]
    incr renamed
    set cell ""
  }
}
close $file
yosys cd ..
puts "synth: $renamed feed-through buffers named after their wires"
select -assert-none t:[lindex $pass_buffer 0] n:\$auto\$insbuf* %i
yosys sort

# report and write
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
