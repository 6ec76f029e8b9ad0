# ---------------------------------------------------------------------------
# floorplan_high_wire.tcl : a signal net with a wire on M8
# ---------------------------------------------------------------------------
# expect: FAIL signal wires

set block [ord::get_db_block]
set net   [$block findNet rst_n]
set wire  [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 20000 10000
$encoder end
