# ---------------------------------------------------------------------------
# floorplan_broken_chain.tcl : one scan register cut out of its chain
# ---------------------------------------------------------------------------
# expect: FAIL chain

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
