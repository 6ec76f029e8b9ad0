# ---------------------------------------------------------------------------
# floorplan_scan_pin.tcl : scan_in[0] moved into the lane-1 bank channel
# ---------------------------------------------------------------------------
# expect: FAIL pin scan_in[0]

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
foreach bpin [[$block findBTerm {scan_in[0]}] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set shift [expr {round(95.0 * $unit) - [$box xMin]}]
  set layer [$box getTechLayer]
  set x1 [expr {[$box xMin] + $shift}]
  set x2 [expr {[$box xMax] + $shift}]
  set y1 [$box yMin]
  set y2 [$box yMax]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create [$block findBTerm {scan_in[0]}]]
  odb::dbBox_create $moved $layer $x1 $y1 $x2 $y2
  $moved setPlacementStatus PLACED
}
