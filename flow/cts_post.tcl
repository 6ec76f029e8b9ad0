# ---------------------------------------------------------------------------
# cts_post.tcl : macro clock pins, constraints after the tree, timing repair
# ---------------------------------------------------------------------------
# The flow's own repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING),
# because the port budgets of the SDC count from the mean clock arrival at
# the registers, which is known only once the tree stands.

set block [ord::get_db_block]
if {![info exists ::btag_macro_clocks]} {
  set file [open $::env(RESULTS_DIR)/4_macro_clocks.txt]
  set ::btag_macro_clocks [split [string trim [read $file]] "\n"]
  close $file
}

# Time from the pin's arrival property, in ps. A pin that the timer does not
# reach stops the flow.
proc btag_arrival {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
    error "cts_post: no $property at $pin ($value)"
  }
  return $value
}

proc btag_is_buffer {inst} {
  return [string match {BUFx*} [[$inst getMaster] getName]]
}

proc btag_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
proc btag_read_constraints {} {
  set ::clock_tree_built 1
  if {![info exists ::env(BTAG_FLOW_SDC)]} {
    error "cts_post: BTAG_FLOW_SDC is not set"
  }
  source $::env(BTAG_FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
btag_read_constraints

# ---------------------------------------------------------------------------
# Register arrival
# ---------------------------------------------------------------------------
# Mean arrival at the scan registers' clock pins: early at FF (the min
# arrival over the corners), late at SS (the max).
set sum_ff 0.0
set sum_ss 0.0
set flops 0
set unit_sums {}
foreach inst [$block getInsts] {
  if {[string match {SDFHx*} [[$inst getMaster] getName]]} {
    set pin "[$inst getName]/CLK"
    set ff [btag_arrival $pin arrival_min_rise]
    set ss [btag_arrival $pin arrival_max_rise]
    set sum_ff [expr {$sum_ff + $ff}]
    set sum_ss [expr {$sum_ss + $ss}]
    incr flops
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $unit_sums $unit]} {
      dict set unit_sums $unit {0 0.0 0.0}
    }
    lassign [dict get $unit_sums $unit] count unit_ff unit_ss
    dict set unit_sums $unit [list [incr count] [expr {$unit_ff + $ff}] [expr {$unit_ss + $ss}]]
  }
}
set unit_mean_ff {}
set unit_mean_ss {}
dict for {unit sums} $unit_sums {
  lassign $sums count unit_ff unit_ss
  dict set unit_mean_ff $unit [expr {$unit_ff / $count}]
  dict set unit_mean_ss $unit [expr {$unit_ss / $count}]
}
if {$flops == 0} {
  error "cts_post: no scan registers"
}
set mean_ff [expr {$sum_ff / $flops}]
set mean_ss [expr {$sum_ss / $flops}]
puts [format "cts_post: %d registers, mean clock arrival %.1f ps at FF, %.1f ps at SS" $flops $mean_ff $mean_ss]

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# The plan drives the macro clock pins from a tree level about 30 ps ahead
# of the registers at FF (about 50 ps at SS), so that part of the fakeram
# inputs' hold need is met by the clock and not by hold buffers. A clock pin
# of 25 fF on an inner tree net would slow every register below it, so each
# macro gets a buffer of its own beside its pin, fed from the net of its
# original subtree whose driver arrives closest to the target. The target
# counts from the mean arrival at the registers of the macro's own unit.
# The wire to the buffer is estimated at 0.05 ps per um at FF, and each
# candidate costs 0.1 ps per um more, so that no long branch is drawn. The
# buffer's own delay is first estimated, then measured, and the choice is
# made again with the measured figure.
set offset_ff 30.0
set um_per_dbu [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc btag_subtree {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "clkbuf_macro_*" [$inst getName]]} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT" && [btag_is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Candidates of one macro: net, driver arrival at FF, distance in um
proc btag_candidates {root x y skip um_per_dbu} {
  set found {}
  foreach net [btag_subtree $root] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set arrival [btag_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" arrival_min_rise]
    set distance 1e30
    foreach iterm [$net getITerms] {
      if {[string match "$skip*" [[$iterm getInst] getName]]} {
        continue
      }
      lassign [btag_xy $iterm] px py
      set d [expr {(abs($px - $x) + abs($py - $y)) * $um_per_dbu}]
      if {$d < $distance} {
        set distance $d
      }
    }
    lappend found [list $net $arrival $distance]
  }
  return $found
}

proc btag_choose {candidates target} {
  set best ""
  set best_score 1e30
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    set expected [expr {$arrival + 0.05 * $distance}]
    set score [expr {abs($expected - $target) + 0.1 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $candidate
    }
  }
  return $best
}

# Buffers beside the pins
set macros {}
foreach entry $::btag_macro_clocks {
  lassign $entry name root_name
  set inst  [$block findInst $name]
  set iterm [$inst findITerm clk]
  set root  [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "cts_post: net $root_name of macro $name is gone"
  }
  set box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$px - [$macro_box xMin] < [$macro_box xMax] - $px} {
    set bx [expr {[$macro_box xMin] - round(3.0 / $um_per_dbu)}]
  } else {
    set bx [expr {[$macro_box xMax] + round(1.0 / $um_per_dbu)}]
  }
  set index [llength $macros]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macros [list $name $root $buffer $bx $py]
}

# Feed nets: estimated buffer delay first, then the measured one
set delay_ff 20.0
for {set round 0} {$round < 3} {incr round} {
  set report {}
  foreach macro $macros {
    lassign $macro name root buffer bx by
    set input [$buffer findITerm A]
    set old [$input getNet]
    set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$round > 0} {
      set delay_ff [expr {[btag_arrival "$name/clk" arrival_min_rise] - [btag_arrival "[$buffer getName]/A" arrival_min_rise]}]
    }
    set target_ff [expr {[dict get $unit_mean_ff [lindex [split $name .] 0]] - $offset_ff}]
    set choice [btag_choose [btag_candidates $root $bx $by "clkbuf_macro_" $um_per_dbu] [expr {$target_ff - $delay_ff}]]
    if {$choice eq ""} {
      error "cts_post: no tree net under [$root getName] for macro $name"
    }
    lassign $choice net arrival distance
    if {$old_name ne [$net getName]} {
      if {$old_name ne ""} {
        $input disconnect
      }
      $input connect $net
    }
    lappend report [list $name [$net getName] $distance $target_ff]
  }
  estimate_parasitics -placement
}

puts "cts_post: macro clock pins (arrival and offset against the mean of the unit's registers)"
puts [format "  %-28s %-24s %8s %8s %8s %8s %6s" macro feed FF_ps off_FF SS_ps off_SS um]
foreach row $report {
  lassign $row name net distance target
  set unit [lindex [split $name .] 0]
  set ff [btag_arrival "$name/clk" arrival_min_rise]
  set ss [btag_arrival "$name/clk" arrival_max_rise]
  puts [format "  %-28s %-24s %8.1f %8.1f %8.1f %8.1f %6.1f" $name $net $ff [expr {[dict get $unit_mean_ff $unit] - $ff}] \
          $ss [expr {[dict get $unit_mean_ss $unit] - $ss}] $distance]
}

# ---------------------------------------------------------------------------
# Repair at SS and FF, then legalise
# ---------------------------------------------------------------------------
# The SDC is read again now that the macro pins are on the tree, so that
# the port budgets count from the final mean arrival.
btag_read_constraints
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
