# ---------------------------------------------------------------------------
# slvt_share.tcl : share of SLVT cells, at most 28%
# ---------------------------------------------------------------------------

if {![info exists ::env(PLACED_ODB)] || $::env(PLACED_ODB) eq ""} {
  error "slvt_share: PLACED_ODB is not set"
}
read_db $::env(PLACED_ODB)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "slvt_share: damaging the design with $::env(DAMAGE)"
  source $::env(DAMAGE)
}

set limit 28.0

# Logic cells only: taps, fillers and macros are left out. ASAP7 names the
# threshold flavour in the suffix (_L, _R, _SL, _SRAM).
set cells 0
set slvt  0
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    lappend other [$master getName]
    continue
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {[llength $other]} {
  error "slvt_share: cells of no known flavour: [lsort -unique $other]"
}
if {$cells == 0} {
  error "slvt_share: no logic cells in $::env(PLACED_ODB)"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d of %d cells SLVT, %.2f%% (limit %.0f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "FAIL slvt share"
  exit 1
}
