# ---------------------------------------------------------------------------
# floorplan_gate_enable.tcl : one clock gate's test enable moved to rst_n
# ---------------------------------------------------------------------------
# expect: FAIL clock gate test enable

set block [ord::get_db_block]
set reset [[$block findBTerm rst_n] getNet]
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $reset
    break
  }
}
