# Placement picture: instance boxes by unit
#
# Usage: PICTURE_ODB=... PICTURE_OUT=... openroad -exit scripts/placement_picture.tcl
# Writes one line per instance (unit, x0, y0, x1, y1 in um) after the die box,
# for scripts/placement_picture.py to draw.
set odb_path $::env(PICTURE_ODB)
set out_path $::env(PICTURE_OUT)
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_path w]

# write the die
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# write each placed instance with the first level of its name
set count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { continue }
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    continue
  } else {
    set unit [lindex [split $name ".$/"] 0]
    regsub {\[[0-9]+\]$} $unit {} unit
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  incr count
}
close $out
puts "placement_picture: $count instances written to $out_path"
