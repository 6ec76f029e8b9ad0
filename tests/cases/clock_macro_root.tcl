# ---------------------------------------------------------------------------
# clock_macro_root.tcl : one bank clock pin moved onto the root net
# ---------------------------------------------------------------------------
# expect: FAIL macro offset u_lane0.u_bank_a0.u_macro: too early

set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]
set pin   [[$block findInst u_lane0.u_bank_a0.u_macro] findITerm clk]
$pin disconnect
$pin connect $root
