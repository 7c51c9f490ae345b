# Scan-enable tree collapsed: every SE pin moved onto the net that the scan_en
# port's buffer drives, as if the tree had not been built. The wires stay those
# of the routed block, so the check reads a slew and capacitance far over the
# limits there.

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set net [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
set moved 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || ![string match SDF* [[$inst getMaster] getName]] || [$se getNet] eq $net} {
    continue
  }
  $se disconnect
  $se connect $net
  incr moved
}
if {$moved == 0} {
  error "scan_enable_collapsed: no SE pin moved"
}
puts "scan_enable_collapsed: $moved SE pins moved onto [$net getName]"
write_db $::env(CASE_OUT)
