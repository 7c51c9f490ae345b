# Floorplan, pins, taps and power grid
set settings [file dirname [info script]]/settings
source $settings/common.tcl
source $settings/floorplan.tcl
set_thread_count $thread_count

# read libraries and the netlist
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $out_dir/1_synth.v
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# swap every flip-flop but the reset synchronizers for its scan twin
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base vt
  set master [$db findMaster "[dict get $scan_swap $base]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
}
puts "floorplan: [llength $flops] flip-flops swapped for scan flip-flops"

# sum cell and macro area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# place the core inside the frozen outline
# A memory pin is on an M4 track only if its macro's origin is, and the macros
# are flush with the core edges, so those edges must lie on the track pitch.
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
set row_group [expr {$row_height * $track_rows}]
set site_count [expr {$core_width / $site_width}]
set group_count [expr {$core_height / $row_group}]
if {abs($site_count - round($site_count)) > 1e-6 || abs($group_count - round($group_count)) > 1e-6} {
  error [format "floorplan: core %.3f x %.3f um is not a whole number of sites and of %d-row groups" \
    $core_width $core_height $track_rows]
}

# report the utilization that the cells reach in it
set core_area [expr {$core_width * $core_height}]
set projected [expr {100.0 * ($cell_area * (1.0 + $growth) + $macro_area) / $core_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.1f%% of the core, %.1f%% after %.0f%% growth (target %.0f%%)" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $projected \
  [expr {100.0 * $growth}] [expr {100.0 * $target_utilization}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, die aspect %.3f" \
  $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

# create the die, core rows and tracks
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# find macros by master name and path, indexed by the number in the path
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

# place a macro by its lower-left corner in microns, on the manufacturing grid
proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set x [expr {round($x * $dbu / $grid) * $grid}]
  set y [expr {round($y * $dbu / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-16s %s (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# history banks along the south edge from the west corner, pins east
set banks [find_macros fakeram_256x64 {(?:u_bank|gen_bank\\?\[)([0-9]+)}]
foreach {index inst} $banks {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  put_macro $inst [expr {$core_left + $index * ($width + $macro_channel)}] $core_bottom MY
}
set bank_top [expr {$core_bottom + double([[[lindex $banks 1] getMaster] getHeight]) / $dbu}]

# parameter tables in the north-east corner, pins west
foreach {index inst} [find_macros fakeram_256x128 {u_table([0-9]+)}] {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$core_right - ($index + 1) * $width - $index * $table_channel}]
  put_macro $inst $x [expr {$core_top - $height}] R0
}
set table_left [expr {$x - $macro_halo}]

# lane groups share the west edge above the banks, lane 0 lowest
set lane_bottom [expr {$bank_top + $macro_channel}]
set lane_span [expr {($core_top - $lane_bottom) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_center($lane) [expr {$lane_bottom + ($lane + 0.5) * $lane_span}]
}

# lane FIFOs beside their capture region, pins east
foreach {index inst} [find_macros fakeregfile_32x46 {gen_lane\\?\[([0-9]+)}] {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$lane_center($index) - $height / 2.0}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_group) * $row_group}]
  put_macro $inst [expr {$core_left + $capture_width}] $y MY
}

# check that every macro was found and placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "floorplan: macro [$inst getName] matches no placement rule"
  }
}

# place a group of pins in order along one edge, from a start point at a pitch
proc place_group {names edge start pitch} {
  global die_width die_height pin_layer_side pin_layer_edge
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer $pin_layer_side -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $pin_layer_side -location [list $die_width $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $pin_layer_edge -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $pin_layer_edge -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# list the bits of a bus, lowest first
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# west: one group a lane, the lane clock in the middle
for {set lane 0} {$lane < 4} {incr lane} {
  set names [concat [bits fe_lane${lane}_i 8] fe_clk$lane fe_lane${lane}_frame [bits fe_lane${lane}_q 8]]
  set start [expr {$lane_center($lane) - 8 * $lane_pin_pitch}]
  place_group $names west $start $lane_pin_pitch
}

# east, south half: symbols, tags and code out, phase in
set names [concat [bits cr_sym0_i 10] [bits cr_sym0_q 10] [bits cr_sym1_i 10] [bits cr_sym1_q 10] \
  [bits cr_valid 2] [bits cr_slot 2] [bits cr_pilot 2] [bits cr_pls_code 8] [bits cr_phase 12]]
set start [expr {$core_bottom + $core_height / 4.0 - [llength $names] * $east_pin_pitch / 2.0}]
place_group $names east $start $east_pin_pitch

# north, west of the tables: register port, with its clock and reset in the middle
set names [concat reg_req reg_we [bits reg_addr 8] [bits reg_wdata 32] cfg_clk rst_cfg_n reg_ack [bits reg_rdata 32]]
set start [expr {($core_left + $table_left) / 2.0 - [llength $names] * $north_pin_pitch / 2.0}]
place_group $names north $start $north_pin_pitch

# south, east of the banks: clocks, resets and test
set names [concat core_clk rst_core_n rst_fe0_n rst_fe1_n rst_fe2_n rst_fe3_n \
  scan_en scan_mode [bits scan_in 13] [bits scan_out 13]]
set bank_right 0.0
foreach {index inst} $banks {
  set bank_right [expr {max($bank_right, double([[$inst getBBox] xMax]) / $dbu)}]
}
set start [expr {($bank_right + $macro_halo + $core_right - [llength $names] * $south_pin_pitch) / 2.0}]
place_group $names south $start $south_pin_pitch

# cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep cells out of each macro's halo during global placement too
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {max($core_left, double([$box xMin]) / $dbu - $macro_halo)}] \
      [expr {max($core_bottom, double([$box yMin]) / $dbu - $macro_halo)}] \
      [expr {min($core_right, double([$box xMax]) / $dbu + $macro_halo)}] \
      [expr {min($core_top, double([$box yMax]) / $dbu + $macro_halo)}]]
  }
}

# keep logic out of the channels between macros, but let buffers in
foreach {index inst} [lrange $banks 0 end-2] {
  set box [$inst getBBox]
  set x [expr {double([$box xMax]) / $dbu}]
  create_blockage -region [list $x $core_bottom [expr {$x + $macro_channel}] $bank_top] -soft
}

# connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps, and the mesh whose M9 straps are the supply pins
# M6 and M8 both run horizontally, so sparse M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [dict get $straps $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break cut spacing above M6, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $via6_cut_pitch $via6_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $via8_cut_pitch $via8_cut_pitch]

# macro grid: the core M5 straps cross the macros and drop onto their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# register-file grid: straps of their own over the lane FIFOs
# A lane FIFO is 6.08 um wide, so the core M5 pitch crossed it with one strap
# pair, or with one strap of a pair, and its supply dropped 4.8% there. Its own
# M5 straps, at a fifth of the core pitch, join each M4 supply rail to the core
# M6 straps above; the core M5 straps stop at the grid's halo.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells $register_file_cells \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $register_file_straps width spacing pitch offset
add_pdn_stripe -grid register_files -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# keep the M5 straps and their via stacks clear of each macro's pin edge
# The memory pins are small squares on M4 at the macro's edge. A strap over the
# pin column blocks the vias up from them, and a via stack just in front of them
# blocks the M4 tracks out, so the router found no way out of some pins. While
# the grid is built, an M5 obstruction covers a strip along each pin edge, and
# the grid generator cuts the straps there, with their vias. The strip is taken
# away again before routing.
set m5 [[ord::get_db_tech] findLayer M5]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  set outside [expr {round($pin_keepout_outside * $dbu)}]
  set inside [expr {round($pin_keepout_inside * $dbu)}]
  if {$west > $east} {
    set x1 [expr {[$box xMin] - $outside}]
    set x2 [expr {[$box xMin] + $inside}]
  } else {
    set x1 [expr {[$box xMax] - $inside}]
    set x2 [expr {[$box xMax] + $outside}]
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set y1 [expr {[$box yMin] - $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  lappend keepouts [odb::dbObstruction_create $block $m5 $x1 $y1 $x2 $y2]
}
pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}


# check the grid and write the checkpoint
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out_dir/2_floorplan.odb
