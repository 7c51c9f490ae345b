# Design with too many SLVT cells

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# swap RVT cells for their SLVT twins until half of the cells are SLVT
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![regexp {^TAPCELL} $name]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
set swapped 0
foreach inst [$block getInsts] {
  if {$slvt >= $cells / 2} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [regexp {^TAPCELL} $name]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
puts "slvt_heavy: $swapped RVT cells swapped to SLVT, $slvt of $cells cells SLVT"

write_db $::env(CASE_OUT)
