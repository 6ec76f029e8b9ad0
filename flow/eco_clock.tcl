# ---------------------------------------------------------------------------
# eco_clock.tcl : clock-tree trim by threshold-voltage swaps, sourced by eco.tcl
# ---------------------------------------------------------------------------
# The routed tree of run tree (commit 05c7940) missed the tree targets of
# doc/plan.rst section 9.1 at sign-off: skew 54.0 ps at SS, where the
# latest register, u_lane0.issue_bank, hangs below a BUFx8 whose 48.9 ps
# output slew slows its leaf buffer; and four macro clock pins too late at
# SS or FF, each at the end of a chain of seven LVT repeaters that the tree
# stage sized from placement parasitics (runs/signoff_tree.rst section 5).
#
# An LVT clock buffer and its SLVT twin have the same outline and pins, so
# a swap changes no wire. This file measures the tree in the session of
# eco.tcl (its own extraction, all three corners loaded; the late arrival
# is the SS one and the early arrival the FF one, as the clock tree check
# reads them), and:
#
#   eco_clock_trim   swaps, one at a time, the repeaters of a macro's own
#                    chain (nets of one sink) for a macro clock pin that is
#                    too late, and the buffers on the latest register's
#                    clock path for the skew, and keeps a swap only where
#                    the excess over the targets falls;
#   eco_clock_size   where a late macro's own repeater has no twin left,
#                    tries it in each narrower buffer master of either
#                    threshold voltage, and keeps the one that lowers the
#                    excess most, if it does;
#   eco_clock_guard  tells eco_vt_try whether a swap of a clock buffer for
#                    hold leaves the excess no larger than before.
#
# A narrower master stands at the old origin inside the old outline, but
# its pins lie elsewhere, so eco_swap.tcl lists the nets of each such cell
# for the hold stage, which routes them again (eco_hold.tcl).
#
# The targets are those of doc/plan.rst section 9.1, each narrowed by
# ECO_CLOCK_MARGIN (ps, default 3) for the difference between this
# extraction and the sign-off one.

set clock_margin [expr {[info exists ::env(ECO_CLOCK_MARGIN)] ? $::env(ECO_CLOCK_MARGIN) : 3}]
set clock_max_tries [expr {[info exists ::env(ECO_CLOCK_TRIES)] ? $::env(ECO_CLOCK_TRIES) : 80}]
# Skew over all registers and macro lead ahead of the register mean (ps)
array set clock_target {
  ss,skew 50  ff,skew 30
  ss,low  40  ss,high 60
  ff,low  20  ff,high 40
}

# Register clock pins (macros aside) and macro clock pins, read once
set clock_registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    lappend clock_registers [list [$inst getName] $pin]
  }
}
set clock_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {[llength $pin] != 1} {
      error "eco_clock: macro [$inst getName] has no clk pin"
    }
    lappend clock_macros [list [$inst getName] $pin]
  }
}
if {[llength $clock_registers] == 0 || [llength $clock_macros] != 10} {
  error "eco_clock: [llength $clock_registers] registers and [llength $clock_macros] macros found"
}

proc eco_clock_arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "eco_clock: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# State of the tree: per corner the skew, the mean, the latest register
# and each macro's lead
proc eco_clock_state {} {
  set state [dict create]
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set low 1e9
    set high -1e9
    set sum 0.0
    set last ""
    foreach entry $::clock_registers {
      lassign $entry name pin
      set value [eco_clock_arrival $pin $property]
      set sum [expr {$sum + $value}]
      set low [expr {min($low, $value)}]
      if {$value > $high} {
        set high $value
        set last $name
      }
    }
    set mean [expr {$sum / [llength $::clock_registers]}]
    dict set state $corner skew [expr {$high - $low}]
    dict set state $corner mean $mean
    dict set state $corner last $last
    foreach entry $::clock_macros {
      lassign $entry name pin
      dict set state $corner lead $name [expr {$mean - [eco_clock_arrival $pin $property]}]
    }
  }
  return $state
}

# Excess over the narrowed targets, item by item: {excess corner item}
proc eco_clock_items {state} {
  set m $::clock_margin
  set items {}
  foreach corner {ss ff} {
    set skew [dict get $state $corner skew]
    set excess [expr {$skew - ($::clock_target($corner,skew) - $m)}]
    if {$excess > 0} {
      lappend items [list $excess $corner skew]
    }
    dict for {name lead} [dict get $state $corner lead] {
      set late [expr {($::clock_target($corner,low) + $m) - $lead}]
      set early [expr {$lead - ($::clock_target($corner,high) - $m)}]
      if {$late > 0} {
        lappend items [list $late $corner $name]
      } elseif {$early > 0} {
        lappend items [list $early $corner $name]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $items]
}

proc eco_clock_excess {state} {
  set total 0.0
  foreach item [eco_clock_items $state] {
    set total [expr {$total + [lindex $item 0]}]
  }
  return $total
}

proc eco_clock_summary {label state} {
  set text [format "%s: skew %.1f ps at SS, %.1f ps at FF;" $label \
              [dict get $state ss skew] [dict get $state ff skew]]
  foreach corner {ss ff} {
    set leads {}
    dict for {name lead} [dict get $state $corner lead] {
      lappend leads $lead
    }
    append text [format " macro leads %.1f to %.1f ps at %s" [tcl::mathfunc::min {*}$leads] \
                   [tcl::mathfunc::max {*}$leads] [string toupper $corner]]
  }
  eco_log "clock $text; excess [format %.1f [eco_clock_excess $state]] ps over the narrowed targets"
}

# Buffers that drive a clock pin, nearest first, up to the clock port or
# a clock gate. With one_sink, the walk stops at the first net that has
# more than one sink, so that only a macro's own chain is named.
proc eco_clock_drivers {pin_name one_sink} {
  set iterm [$::block findITerm [string map {\\ {}} $pin_name]]
  if {$iterm eq "NULL"} {
    lassign [split $pin_name /] iname mterm
    set inst [eco_db_inst $iname]
    if {$inst eq "NULL"} {
      error "eco_clock: no instance for $pin_name"
    }
    set iterm [$inst findITerm $mterm]
  }
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      break
    }
    if {$one_sink && [llength $drivers] > 0 && [llength [$net getITerms]] > 2} {
      break
    }
    lappend drivers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $drivers
}

proc eco_clock_is_buffer {inst} {
  if {![string match "BUF*" [[$inst getMaster] getName]]} {
    return 0
  }
  set pin [get_pins -quiet "[$inst getName]/Y"]
  return [expr {[llength $pin] == 1 && [sta::is_clock $pin]}]
}

# Swap one clock buffer to SLVT; keep it where the excess falls
proc eco_clock_try {inst before} {
  set name [$inst getName]
  if {[info exists ::vt_tried($name)]} {
    return 0
  }
  set twin [eco_vt_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  set ::vt_tried($name) 1
  set old [$inst getMaster]
  $inst swapMaster $twin
  set state [eco_clock_state]
  set after [eco_clock_excess $state]
  if {$after < $before - 0.05} {
    lappend ::vt_swaps [list $name [$old getName] [$twin getName] clock]
    eco_log [format "vt: clock %s to SLVT (%s): excess %.1f to %.1f ps" $name [$old getName] $before $after]
    return 1
  }
  eco_log [format "vt: clock %s to SLVT (%s) not kept: excess %.1f to %.1f ps" $name [$old getName] $before $after]
  $inst swapMaster $old
  lappend ::clock_refused $name
  return 0
}
set clock_refused {}

# A macro chain's repeaters are the tree stage's BUFx12, sized from
# placement parasitics. On run clean3's route u_bdt.u_row_hi led the
# register mean by 17.8 ps at FF (target 20 to 40) and 58.3 ps at SS (40
# to 60) with every repeater SLVT: a faster cell moves the SS lead about
# twice as far as the FF lead, so no twin meets both. A narrower repeater
# loads the stage before it less, and in OpenSTA on that database with
# the sign-off extraction one such cell raised the FF lead by up to 3 ps
# while it lowered the SS lead (BUFx6f LVT in place of
# clkbuf_macro_rep_0_4: +2.23 ps at FF, -0.94 ps at SS). A size stands
# only where the worst clock-pin slew at TT on its output net stays under
# ECO_CLOCK_SIZE_SLEW (ps, default 45; sign-off's limit is 60).
set clock_size_slew [expr {[info exists ::env(ECO_CLOCK_SIZE_SLEW)] ? $::env(ECO_CLOCK_SIZE_SLEW) : 45}]
set clock_size_masters {}
foreach stem {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
  foreach vt {L SL} {
    set master [$::db findMaster ${stem}_ASAP7_75t_$vt]
    if {$master ne "NULL" && [llength [get_lib_cells -quiet */${stem}_ASAP7_75t_$vt]]} {
      lappend clock_size_masters $master
    }
  }
}
array set clock_size_tried {}

# Worst slew at TT over the input pins that an instance's output drives
proc eco_clock_out_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet "[string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      error "eco_clock: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set worst [expr {max($worst, [eco_slew_tt $pin])}]
  }
  return $worst
}

proc eco_clock_size {inst before} {
  set name [$inst getName]
  if {[info exists ::clock_size_tried($name)]} {
    return 0
  }
  set ::clock_size_tried($name) 1
  set old [$inst getMaster]
  set best ""
  set best_excess $before
  foreach master $::clock_size_masters {
    if {$master eq $old || [$master getWidth] > [$old getWidth] || [$master getHeight] != [$old getHeight]} {
      continue
    }
    $inst swapMaster $master
    set after [eco_clock_excess [eco_clock_state]]
    set slew [eco_clock_out_slew $inst]
    if {$after < $best_excess - 0.05 && $slew <= $::clock_size_slew} {
      set best $master
      set best_excess $after
    }
  }
  $inst swapMaster $old
  if {$best eq ""} {
    eco_log [format "clock: %s (%s) no narrower master lowers the excess of %.1f ps" $name [$old getName] $before]
    return 0
  }
  $inst swapMaster $best
  lappend ::vt_swaps [list $name [$old getName] [$best getName] clock_size]
  eco_log [format "clock: %s %s to %s: excess %.1f to %.1f ps, output slew %.1f ps at TT" $name [$old getName] \
             [$best getName] $before $best_excess [eco_clock_out_slew $inst]]
  return 1
}

proc eco_clock_trim {} {
  set tries 0
  array set done {}
  while {$tries < $::clock_max_tries} {
    set state [eco_clock_state]
    set excess [eco_clock_excess $state]
    if {$excess <= 0} {
      break
    }
    # The largest item not yet given up
    set target ""
    foreach item [eco_clock_items $state] {
      lassign $item amount corner what
      set key [expr {$what eq "skew" ? "$corner,skew,[dict get $state $corner last]" : "$corner,$what"}]
      if {![info exists done($key)]} {
        set target $item
        break
      }
    }
    if {$target eq ""} {
      break
    }
    lassign $target amount corner what
    if {$what eq "skew"} {
      set last [dict get $state $corner last]
      set candidates {}
      foreach entry $::clock_registers {
        if {[lindex $entry 0] eq $last} {
          set candidates [eco_clock_drivers [get_full_name [lindex $entry 1]] 0]
          break
        }
      }
    } else {
      # Only a pin that is too late has a remedy here
      if {[dict get $state $corner lead $what] > ($::clock_target($corner,low) + $::clock_target($corner,high)) / 2.0} {
        set done($key) 1
        continue
      }
      set candidates [eco_clock_drivers "$what/clk" 1]
    }
    set kept 0
    foreach inst $candidates {
      incr tries
      if {[eco_clock_try $inst $excess]} {
        set kept 1
        break
      }
      if {$what ne "skew" && [eco_clock_size $inst $excess]} {
        set kept 1
        break
      }
      if {$tries >= $::clock_max_tries} {
        break
      }
    }
    if {!$kept} {
      set done($key) 1
    }
  }
  eco_clock_summary "trim" [eco_clock_state]
}

# The trim at the narrowed targets, and where an item still misses a target
# itself, again with the margin halved and then with none, the swaps that
# an earlier pass refused tried anew. A macro chain can be pulled both
# ways by the narrowed targets: on run clean's route the trim left
# u_bdt.u_row_hi's lead at 19.8 ps at FF (target 20 to 40, narrowed 23)
# and 54.3 ps at SS (target 40 to 60, narrowed 57), and the next repeater's
# swap, which raises the lead at both corners, was refused for the SS side
# (runs/clean_base.rst section 5). The margin is set back afterwards, for
# eco_clock_guard.
proc eco_clock_trim_stepped {} {
  set margin $::clock_margin
  foreach step [list $margin [expr {$margin / 2.0}] 0] {
    set ::clock_margin 0
    set missed [eco_clock_excess [eco_clock_state]]
    set ::clock_margin $step
    if {$step != $margin} {
      if {$missed <= 0} {
        break
      }
      eco_log [format "clock: %.1f ps over the targets themselves; trim again with a margin of %.1f ps" $missed $step]
      foreach name $::clock_refused {
        unset -nocomplain ::vt_tried($name)
      }
      set ::clock_refused {}
    }
    eco_clock_trim
  }
  set ::clock_margin $margin
}

# For eco_vt_try: 1 where a swap of this instance leaves the clock excess
# no larger than before, or the instance is no clock buffer
proc eco_clock_guard_before {inst} {
  if {[eco_clock_is_buffer $inst]} {
    return [eco_clock_excess [eco_clock_state]]
  }
  return ""
}

proc eco_clock_guard_after {before} {
  if {$before eq ""} {
    return 1
  }
  return [expr {[eco_clock_excess [eco_clock_state]] <= $before + 0.05}]
}
