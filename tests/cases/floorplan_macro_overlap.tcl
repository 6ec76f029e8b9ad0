# ---------------------------------------------------------------------------
# floorplan_macro_overlap.tcl : bank B0 of lane 1 pushed onto bank A1
# ---------------------------------------------------------------------------
# expect: FAIL macro u_lane1.u_bank_b0.u_macro apart

set block [ord::get_db_block]
set a1    [[$block findInst u_lane1.u_bank_a1.u_macro] getBBox]
set b0    [$block findInst u_lane1.u_bank_b0.u_macro]
$b0 setPlacementStatus PLACED
$b0 setLocation [expr {[$a1 xMax] - 1080}] [$a1 yMin]
$b0 setPlacementStatus FIRM
