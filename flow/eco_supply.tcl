# ---------------------------------------------------------------------------
# eco_supply.tcl : supply pins after the held-wire route
# ---------------------------------------------------------------------------

# The route's DEF round trip drops the database's global connection rules,
# so the final stage's global_connect no longer reaches cells that the flow
# left to it. Each open supply pin goes to its rail's net here.
set odb $::env(RESULTS_DIR)/6_1_fill.odb
read_db $odb
set block [ord::get_db_block]

set connected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    if {$net eq "NULL"} {
      puts "eco_supply: FAIL no supply net for [$inst getName]/[[$iterm getMTerm] getName]"
      exit 1
    }
    $iterm connect $net
    incr connected
  }
}
puts "eco_supply: $connected supply pins connected"
write_db $odb
