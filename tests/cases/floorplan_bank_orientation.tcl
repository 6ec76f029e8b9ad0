# ---------------------------------------------------------------------------
# floorplan_bank_orientation.tcl : bank A1 of lane 0 mirrored, pins east
# ---------------------------------------------------------------------------
# expect: FAIL lane 0 bank a1 orientation

set inst [[ord::get_db_block] findInst u_lane0.u_bank_a1.u_macro]
set box  [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocationOrient MY
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
