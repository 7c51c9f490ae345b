# Cell count by unit
set settings [file dirname [info script]]/../flow/settings
source $settings/common.tcl
source $settings/synth.tcl
yosys -import

set out_dir [expr {[info exists ::env(UNIT_SIZE_OUT)] ? $::env(UNIT_SIZE_OUT) : "build/unit_size"}]
file mkdir $out_dir/lib

# The steps up to the module count repeat flow/synth.tcl, so that the flat
# count at the end must equal the flow's own.

# unpack the gzipped Liberty next to the run
set libs {}
foreach lib [concat $cell_libs $macro_libs] {
  if {[file extension $lib] eq ".gz"} {
    set copy $out_dir/lib/[file rootname [file tail $lib]]
    exec zcat $lib > $copy
    set lib $copy
  }
  lappend libs $lib
}
set seq_lib [lindex [lsearch -all -inline $libs *SEQ_[lindex $vt_list 0]VT*] 0]

# read cells as black boxes, then the design in the flow's file order
foreach lib $libs {
  read_liberty -lib $lib
}
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
} else {
  set rtl_files [concat rtl/vychegda_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/vychegda_pkg.sv]]]
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design_top {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# generic synthesis, module by module
synth -noabc -top $design_top -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge
splitnets
yosys rename -wire t:\$_*DFF*

# map flip-flops and logic as the flow does
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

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

# count each module with its hierarchy kept
tee -q -o $out_dir/modules.json stat -json {*}$lib_args

# flatten and clean up as the flow does, then count again
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
tee -q -o $out_dir/flat.json stat -json {*}$lib_args
