# ---------------------------------------------------------------------------
# eco_z0_route.tcl : the held-wire route of the ECO, with keep-outs
# ---------------------------------------------------------------------------
# The route itself is flow/eco_trial_route.tcl: held nets become special,
# the nets in changed_nets.txt are routed, and their wiring is spliced into
# the DEF. Two kinds of obstruction are added in that scratch session,
# after the held nets are made special and ahead of the global route, so
# that the router keeps the routed nets away from held shapes where it
# judges no rule of its own:
#
# * Clock trunk. The router keeps no distance from a special wire beyond
#   the spacing rule, and the routes of run eco_tile ran beside the clock
#   root on M4 (clknet_0_clk: 4.91 fF in the base's sign-off extraction,
#   6.88 fF in the ECO's), which made every register 2 to 6 ps later at SS
#   while the macro branches kept their arrival. Each shape of a held clock
#   net that drives no register or macro (the root, the trunk and the delay
#   chains) on ECO_KEEPOUT_LAYER and above gets an obstruction one pitch
#   wider on every side, which keeps the tracks beside it free of new wires.
#   Shapes within ECO_KEEPOUT_MACRO_GAP of a macro get none, so that no
#   macro pin is covered.
#
# * Marker spots. The router's rule check judges no corner spacing between
#   a routed shape and a special wire or an obstruction (on run eco_tile's
#   round 5 its check found 3 corner spacings in a 12 x 26 um box of the
#   scratch session's DEF, and 49 in the same box of the spliced database,
#   with every shape equal). keepouts.txt in the round's folder lists the
#   boxes of earlier markers (eco/route_spots.py), in um; each becomes an
#   obstruction on its layer, so that a net routed again there must keep
#   the spacing rule's distance from the place of the old marker.
#
# The obstructions live only in the scratch session: the splice takes the
# routed nets' wiring and nothing else from it.

set eco_z0_route_dir [file dirname [file normalize [info script]]]

proc eco_z0_keepouts {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set trial_dir $::env(ECO_TRIAL_DIR)

  set first_layer [expr {[info exists ::env(ECO_KEEPOUT_LAYER)] ? $::env(ECO_KEEPOUT_LAYER) : "M4"}]
  set first [$tech findLayer $first_layer]
  if {$first eq "NULL"} {
    eco_trial_fail "ECO_KEEPOUT_LAYER $first_layer is no layer"
  }
  set gap [expr {round(([info exists ::env(ECO_KEEPOUT_MACRO_GAP)] ? $::env(ECO_KEEPOUT_MACRO_GAP) : 1.0) * $dbu)}]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                           [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
  }
  proc near_macro {macros x1 y1 x2 y2} {
    foreach macro $macros {
      lassign $macro a1 b1 a2 b2
      if {$x2 >= $a1 && $x1 <= $a2 && $y2 >= $b1 && $y1 <= $b2} {
        return 1
      }
    }
    return 0
  }

  set changed [dict create]
  foreach name [eco_trial_read_list $trial_dir/changed_nets.txt] {
    dict set changed $name 1
  }

  # Held clock nets that drive no register or macro
  set trunks 0
  set boxes 0
  set skipped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $changed [$net getName]] || ![$net isSpecial]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf} {
      continue
    }
    incr trunks
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          lappend shapes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [$first getRoutingLevel]} {
            continue
          }
          set pitch [$layer getPitch]
          set x1 [expr {$x1 - $pitch}]
          set y1 [expr {$y1 - $pitch}]
          set x2 [expr {$x2 + $pitch}]
          set y2 [expr {$y2 + $pitch}]
          if {[near_macro $macros $x1 $y1 $x2 $y2]} {
            incr skipped
            continue
          }
          odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
          incr boxes
        }
      }
    }
  }
  eco_trial_log "keep-outs: $boxes obstructions beside $trunks clock trunk nets on $first_layer and above, $skipped near macros left out"

  # Spots of earlier markers
  set spots 0
  if {[file exists $trial_dir/keepouts.txt]} {
    set file [open $trial_dir/keepouts.txt]
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {[string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
        eco_trial_fail "keepouts.txt:$number: unparsed line '$line'"
      }
      lassign $line name x1 y1 x2 y2
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        eco_trial_fail "keepouts.txt:$number: $name is no routing layer"
      }
      # A marker box may have no area (a corner on an edge): it gets one
      # unit on each side
      set x1 [expr {round($x1 * $dbu)}]
      set y1 [expr {round($y1 * $dbu)}]
      set x2 [expr {round($x2 * $dbu)}]
      set y2 [expr {round($y2 * $dbu)}]
      if {$x2 - $x1 < 2} {
        set x1 [expr {$x1 - 1}]
        set x2 [expr {$x2 + 1}]
      }
      if {$y2 - $y1 < 2} {
        set y1 [expr {$y1 - 1}]
        set y2 [expr {$y2 + 1}]
      }
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
      incr spots
    }
    close $file
  }
  eco_trial_log "keep-outs: $spots obstructions at earlier markers"

  # A variant of this step may define eco_z0_more_keepouts before it
  # sources this file, for obstructions of its own
  if {[info procs eco_z0_more_keepouts] ne ""} {
    eco_z0_more_keepouts $block
  }
}

# The keep-outs go in just ahead of the global route, once the held nets
# are special
rename global_route eco_z0_global_route
proc global_route {args} {
  eco_z0_keepouts
  rename global_route {}
  rename eco_z0_global_route global_route
  global_route {*}$args
}

source [file join $eco_z0_route_dir eco_trial_route.tcl]
