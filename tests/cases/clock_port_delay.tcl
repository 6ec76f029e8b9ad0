# ---------------------------------------------------------------------------
# clock_port_delay.tcl : twelve buffers between the clk port and the tree
# ---------------------------------------------------------------------------
# expect: FAIL insertion: latest register

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port   [$block findBTerm clk]
set root   [$port getNet]
lassign [$port getFirstPinLocation] found x y
if {!$found} {
  error "clock_port_delay: the clk port is not placed"
}

$port disconnect
set net [odb::dbNet_create $block damage_clock_port]
$port connect $net
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $master damage_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if {$index == 11} {
    set net $root
  } else {
    set net [odb::dbNet_create $block damage_clock_net_$index]
  }
  [$buffer findITerm Y] connect $net
}
