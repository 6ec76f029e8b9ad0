# ---------------------------------------------------------------------------
# clock_buffer_chain.tcl : eight buffers ahead of one gated lane register
# ---------------------------------------------------------------------------
# expect: FAIL insertion: latest register u_lane1.vx_pipe

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set flop   ""
foreach inst [$block getInsts] {
  if {[string match u_lane1.*vx_pipe* [$inst getName]] && [string match SDFHx* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "clock_buffer_chain: no vx_pipe register in lane 1"
}

set pin [$flop findITerm CLK]
set net [$pin getNet]
lassign [$flop getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master damage_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block damage_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$pin disconnect
$pin connect $net
