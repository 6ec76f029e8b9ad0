# ---------------------------------------------------------------------------
# floorplan_lost_keepout.tcl : partial blockages removed
# ---------------------------------------------------------------------------
# expect: FAIL keep-out

foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
