# Floorplan with known faults

read_db $::env(FAULTS_IN)
set block [ord::get_db_block]

# find the first instance of a master
proc first_of {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "floorplan_faults: no instance of $master"
}

# turn a history bank so that its pins face the west edge
set bank [first_of fakeram_256x64]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setOrient R0
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "floorplan_faults: [$bank getName] turned to R0"

# slide a parameter table west onto its neighbour
set table [first_of fakeram_256x128]
$table setPlacementStatus PLACED
lassign [$table getLocation] x y
$table setLocation [expr {$x - 10 * [$block getDbUnitsPerMicron]}] $y
$table setPlacementStatus FIRM
puts "floorplan_faults: [$table getName] moved 10 um west"

# lift a lane FIFO half an M4 track, off the track pitch
set fifo [first_of fakeregfile_32x46]
$fifo setPlacementStatus PLACED
lassign [$fifo getLocation] x y
$fifo setLocation $x [expr {$y + 24}]
$fifo setPlacementStatus FIRM
puts "floorplan_faults: [$fifo getName] lifted 24 nm"

# lay a VDD strap on M5 over the other table's pin column
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && $inst ne $table} {
    set box [$inst getBBox]
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] \
      [expr {[$box xMin] - 60}] [$box yMin] [expr {[$box xMin] + 60}] [$box yMax] STRIPE
    puts "floorplan_faults: M5 strap laid over the pins of [$inst getName]"
    break
  }
}

# move a lane pin to the east edge
set bterm [$block findBTerm "fe_lane2_i\[3\]"]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set width [$box getDX]
    set height [$box getDY]
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]
$bpin setPlacementStatus PLACED
puts "floorplan_faults: fe_lane2_i\[3\] moved to the east edge"

# cut scan chain 7 after its first flop
set net [[$block findBTerm "scan_in\[7\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
set next_net [[$first findITerm QN] getNet]
foreach iterm [$next_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    puts "floorplan_faults: scan chain 7 cut after [$first getName]"
    break
  }
}

# leave one supply pin unconnected
set cell [first_of TAPCELL_ASAP7_75t_L]
[$cell findITerm VDD] disconnect
puts "floorplan_faults: [$cell getName]/VDD disconnected"

write_db $::env(FAULTS_OUT)
