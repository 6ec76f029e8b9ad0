# ---------------------------------------------------------------------------
# clock_root_pin.tcl : one lane register clocked straight from the port
# ---------------------------------------------------------------------------
# expect: FAIL skew over all registers: earliest u_lane0.issue_bank

set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]
set found 0
foreach inst [$block getInsts] {
  if {[string match u_lane0.issue_bank* [$inst getName]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $root
    set found 1
  }
}
if {!$found} {
  error "clock_root_pin: no register u_lane0.issue_bank"
}
