# ---------------------------------------------------------------------------
# macros.tcl : bank rows, tree macros and their keep-outs
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set plan  [macro_plan]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
dict for {name placement} $plan {
  lassign $placement x y orient
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Legality
# ---------------------------------------------------------------------------
# A macro that lands off its planned spot, off the site grid, outside the
# core or on another macro stops the flow here.
lassign [site_size] site_width row_height
set boxes {}
dict for {name placement} $plan {
  lassign $placement x y orient
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
    error "macro $name at ([um [$box xMin]] [um [$box yMin]]) [$inst getOrient], planned ([um $x] [um $y]) $orient"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    error "macro $name is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach {other bounds} $boxes {
    lassign $bounds x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------------------
# Partial blockages
# ---------------------------------------------------------------------------
# The bank channels carry the read registers and the pair selects, and the
# strip in front of each tree macro its read registers. Holding them to 50%
# leaves room for the routes to the macro pins. The blockages are soft too:
# the global placer still keeps to 50%, but the detailed placer would take a
# partial blockage as a hard one and push every cell out of the channels.
# create_blockage drops -soft when a density is given, so odb sets both.
proc hold_half {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  $blockage setMaxDensity 50
  $blockage setSoft
}

foreach lane {0 1} {
  foreach {west east} {a0 a1 b0 b1} {
    set west_box [[$block findInst u_lane${lane}.u_bank_${west}.u_macro] getBBox]
    set east_box [[$block findInst u_lane${lane}.u_bank_${east}.u_macro] getBBox]
    hold_half [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
  }
}

foreach row {lo hi} {
  set box [[$block findInst u_bdt.u_row_${row}.u_macro] getBBox]
  hold_half [expr {[$box xMin] - [dbu $::tree_keepout_um]}] [$box yMin] [$box xMin] [$box yMax]
}
