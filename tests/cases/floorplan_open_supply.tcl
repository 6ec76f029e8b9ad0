# ---------------------------------------------------------------------------
# floorplan_open_supply.tcl : one register left without its VDD connection
# ---------------------------------------------------------------------------
# expect: FAIL supply pins

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
