# Lane clock delayed at one capture flip-flop

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# find the capture flip-flop of lane 1, i[3], rising edge
set flop ""
foreach inst [$block getInsts] {
  if {[string match {gen_lane\\\[1\\\].u_rx.rise_i\\\[3\\\]*} [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "lane_clock_delayed: no capture flip-flop rise_i\[3\] in lane 1"
}

# put eight buffers in series in front of its clock pin, at its place
set data [$flop findITerm CLK]
set net [$data getNet]
lassign [$flop getLocation] x y
$data disconnect
for {set index 0} {$index < 8} {incr index} {
  set inst [odb::dbInst_create $block $buffer lane_delay_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block lane_delay_net_$index]
  [$inst findITerm Y] connect $net
}
$data connect $net
puts "lane_clock_delayed: eight buffers in front of [$flop getName]/CLK"

write_db $::env(CASE_OUT)
