# ---------------------------------------------------------------------------
# clock_no_registers.tcl : every register clock pin left open
# ---------------------------------------------------------------------------
# expect: FAIL registers: no clocked register found

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
  }
}
