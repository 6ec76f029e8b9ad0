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
# Balancing chains
# ---------------------------------------------------------------------------
# The tree builder balances each gated subtree and the ungated register tree
# against the deepest one with chains of delay buffers (delaybuf_*), in whole
# buffer steps, and overshoots the shallow subtrees by up to 60 ps at SS.
# The branch that holds the latest register is moved up its chain one
# buffer at a time, while the predicted spread of register arrivals at SS
# falls. The prediction is measured again after each round.
proc btag_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc btag_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc btag_is_delay {inst} {
  return [string match "delaybuf_*" [$inst getName]]
}

proc btag_pin_arrival {iterm property} {
  return [btag_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $property]
}

# Register clock pins below an instance
proc btag_registers_below {inst} {
  set found {}
  set todo [list $inst]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach out [$current getITerms] {
      if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set sink [$iterm getInst]
        if {[string match {SDFHx*} [[$sink getMaster] getName]]} {
          lappend found "[$sink getName]/CLK"
        } elseif {![[$sink getMaster] isBlock]} {
          lappend todo $sink
        }
      }
    }
  }
  return $found
}

proc btag_predicted {pin value above shift} {
  if {[dict exists $above $pin]} {
    foreach name [dict get $above $pin] {
      set value [expr {$value - [dict get $shift $name]}]
    }
  }
  return $value
}

proc btag_trim_chains {block} {
  # Entries: clock cells fed by a delay chain, each with its chain nets
  # (nearest first) and the SS arrival at each net's driver
  set entries {}
  foreach inst [$block getInsts] {
    if {[btag_is_delay $inst] || [string match {SDFHx*} [[$inst getMaster] getName]]} {
      continue
    }
    set input [btag_clock_input $inst]
    if {$input eq ""} {
      continue
    }
    set net [$input getNet]
    set driver [btag_driver $net]
    if {$driver eq "" || ![btag_is_delay [$driver getInst]]} {
      continue
    }
    set chain {}
    while {$driver ne "" && [btag_is_delay [$driver getInst]]} {
      lappend chain [list $net [btag_pin_arrival $driver arrival_max_rise]]
      set net [[btag_clock_input [$driver getInst]] getNet]
      set driver [btag_driver $net]
    }
    lappend chain [list $net [expr {$driver eq "" ? 0.0 : [btag_pin_arrival $driver arrival_max_rise]}]]
    dict set entries [$inst getName] [list $input $chain 0]
  }
  if {[dict size $entries] == 0} {
    return 0
  }

  # Arrival of every register, and the entries above it
  set arrival {}
  set above {}
  foreach inst [$block getInsts] {
    if {[string match {SDFHx*} [[$inst getMaster] getName]]} {
      dict set arrival "[$inst getName]/CLK" [btag_arrival "[$inst getName]/CLK" arrival_max_rise]
    }
  }
  dict for {name entry} $entries {
    foreach pin [btag_registers_below [$block findInst $name]] {
      dict lappend above $pin $name
    }
  }

  # Greedy moves on the predicted arrivals
  set shift {}
  dict for {name entry} $entries {
    dict set shift $name 0.0
  }
  set moves 0
  while {1} {
    set latest ""
    set high -1e9
    set low 1e9
    dict for {pin value} $arrival {
      set value [btag_predicted $pin $value $above $shift]
      if {$value > $high} {
        set high $value
        set latest $pin
      }
      set low [expr {min($low, $value)}]
    }
    set spread [expr {$high - $low}]
    if {![dict exists $above $latest]} {
      break
    }
    # The innermost entry that can still move
    set moved 0
    foreach name [lreverse [btag_by_depth [dict get $above $latest] $above]] {
      lassign [dict get $entries $name] input chain steps
      if {$steps + 1 >= [llength $chain]} {
        continue
      }
      set gain [expr {[lindex $chain 0 1] - [lindex $chain [expr {$steps + 1}] 1]}]
      set old [dict get $shift $name]
      dict set shift $name $gain
      set trial_high -1e9
      set trial_low 1e9
      dict for {pin value} $arrival {
        set value [btag_predicted $pin $value $above $shift]
        set trial_high [expr {max($trial_high, $value)}]
        set trial_low [expr {min($trial_low, $value)}]
      }
      if {$trial_high - $trial_low < $spread - 1.0} {
        dict set entries $name [list $input $chain [expr {$steps + 1}]]
        incr moves
        set moved 1
        break
      }
      dict set shift $name $old
    }
    if {!$moved} {
      break
    }
  }

  # Reconnect, then remove delay buffers that drive nothing
  dict for {name entry} $entries {
    lassign $entry input chain steps
    if {$steps == 0} {
      continue
    }
    set net [lindex $chain $steps 0]
    puts [format "cts_post: %s moved up %d delay buffers to %s (%.1f ps earlier at SS)" $name $steps \
      [$net getName] [dict get $shift $name]]
    if {$name ni $::btag_moved} {
      lappend ::btag_moved $name
    }
    $input disconnect
    $input connect $net
  }
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![btag_is_delay $inst]} {
        continue
      }
      set out [$inst findITerm Y]
      set net [$out getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
  return $moves
}

# Entries ordered from the outermost to the innermost
proc btag_by_depth {names above} {
  set depth {}
  foreach name $names {
    dict set depth $name 0
  }
  dict for {pin list} $above {
    foreach name $list {
      if {[dict exists $depth $name]} {
        dict incr depth $name
      }
    }
  }
  return [lsort -command [list apply {{depth a b} {
    expr {[dict get $depth $b] - [dict get $depth $a]}
  }} $depth] $names]
}

set ::btag_moved {}
for {set round 0} {$round < 3} {incr round} {
  if {[btag_trim_chains $block] == 0} {
    break
  }
  estimate_parasitics -placement
}

# A delay buffer is 25 to 30 ps at SS, so a moved branch can land well
# before the latest of the other registers, and paths into it from later
# registers lose that much setup (the pair sorter's paths from the loader
# lost 30 ps). Ahead of each moved gate a buffer is put back, the first of
# BUFx12 down to BUFx2 that keeps the branch's latest register 2 ps before
# the others' latest.
proc btag_latest {pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [btag_arrival $pin arrival_max_rise])}]
  }
  return $latest
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match {SDFHx*} [[$inst getMaster] getName]]} {
    lappend registers "[$inst getName]/CLK"
  }
}
set index 0
foreach name $::btag_moved {
  set gate [$block findInst $name]
  set pins [btag_registers_below $gate]
  set others [btag_latest [lmap pin $registers {expr {$pin in $pins ? [continue] : $pin}}]]
  set room [expr {$others - 2.0 - [btag_latest $pins]}]
  if {$room < 5.0} {
    continue
  }
  set input [btag_clock_input $gate]
  set feed [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "clkbuf_give_back_$index"]
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_give_back_$index"]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input connect $net
  incr index
  set kept ""
  foreach size {BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    if {[btag_latest $pins] <= $others - 2.0} {
      set kept $size
      break
    }
  }
  if {$kept eq ""} {
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $feed
    estimate_parasitics -placement
    puts [format "cts_post: no buffer fits the %.1f ps ahead of %s" $room $name]
  } else {
    puts [format "cts_post: %s put back ahead of %s, room %.1f ps, latest register now %.1f ps against %.1f ps" \
      $kept $name $room [btag_latest $pins] $others]
  }
}

# ---------------------------------------------------------------------------
# Register arrival
# ---------------------------------------------------------------------------
# Mean arrival at the scan registers' clock pins: early at FF (the min
# arrival over the corners), late at SS (the max).
set sum_ff 0.0
set sum_ss 0.0
set flops 0
foreach inst [$block getInsts] {
  if {[string match {SDFHx*} [[$inst getMaster] getName]]} {
    set pin "[$inst getName]/CLK"
    set sum_ff [expr {$sum_ff + [btag_arrival $pin arrival_min_rise]}]
    set sum_ss [expr {$sum_ss + [btag_arrival $pin arrival_max_rise]}]
    incr flops
  }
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
# The plan drives the macro clock pins about 30 ps ahead of the register
# mean at FF (about 50 ps at SS), so that part of the fakeram inputs' hold
# need is met by the clock and not by hold buffers. Each macro gets a branch
# of its own: a tap buffer beside the driver of an ungated tree net, whose
# output runs to a second buffer beside the macro pin. A long wire or a 25 fF
# pin hung on a tree net would slow every register below it, so the tree
# nets see only the input of a BUFx4 tap. Five BUFx12 taps on the root net
# of the ungated tree delayed its registers by 17 ps at SS. The tap net is the one whose
# arrival, plus the branch delay, comes closest to the targets at both
# corners, and each macro keeps the tap with its smallest measured error.
set offset_ff 30.0
set um_per_dbu [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_master    [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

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

# Tap candidates: net, driver instance, driver arrival at FF and SS
proc btag_taps {root} {
  set found {}
  foreach net [btag_subtree $root] {
    set driver [btag_driver $net]
    if {$driver eq ""} {
      continue
    }
    lappend found [list $net [$driver getInst] [btag_pin_arrival $driver arrival_min_rise] \
                     [btag_pin_arrival $driver arrival_max_rise]]
  }
  return $found
}

# Least-squares line through the points {x y}
proc btag_fit {points} {
  set n [llength $points]
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set sxx [expr {$sxx + $x * $x}]
    set sxy [expr {$sxy + $x * $y}]
  }
  set det [expr {$n * $sxx - $sx * $sx}]
  if {$n < 3 || abs($det) < 1e-6} {
    return ""
  }
  set slope [expr {($n * $sxy - $sx * $sy) / $det}]
  return [list [expr {($sy - $slope * $sx) / $n}] $slope]
}

# Branch buffers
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
  set tap [odb::dbInst_create $block $tap_master "clkbuf_macro_tap_$index"]
  $tap setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "clknet_macro_tap_$index"]
  $branch setSigType CLOCK
  [$tap findITerm Y] connect $branch
  [$buffer findITerm A] connect $branch
  lappend macros [list $name $root $tap]
}

# Branch from the tap net to the buffer beside the pin, with repeaters
# spread evenly on the L-shaped path, at most 40 um apart, so that the
# branch delay is mostly cell delay and scales between the corners as the
# register tree does.
proc btag_build_branch {index tap buffer net driver segments um_per_dbu} {
  set block [ord::get_db_block]
  set master [$buffer getMaster]
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_macro_rep_${index}_*" [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
    }
  }
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [$driver getLocation] x y
  set tx [expr {$x + round(2.0 / $um_per_dbu)}]
  $tap setLocation $tx $y
  lassign [$buffer getLocation] bx by
  set length [expr {(abs($bx - $tx) + abs($by - $y)) * $um_per_dbu}]
  set repeaters [expr {max($segments, int(ceil($length / 40.0))) - 1}]
  set feed [$buffer findITerm A]
  $feed disconnect
  set previous [[$tap findITerm Y] getNet]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set along [expr {double($step) / ($repeaters + 1) * $length / $um_per_dbu}]
    set run_x [expr {abs($bx - $tx)}]
    if {$along <= $run_x} {
      set rx [expr {round($tx + ($bx > $tx ? 1 : -1) * $along)}]
      set ry $y
    } else {
      set rx $bx
      set ry [expr {round($y + ($by > $y ? 1 : -1) * ($along - $run_x))}]
    }
    set repeater [odb::dbInst_create $block $master "clkbuf_macro_rep_${index}_$step"]
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $previous
    set previous [odb::dbNet_create $block "clknet_macro_rep_${index}_$step"]
    $previous setSigType CLOCK
    [$repeater findITerm Y] connect $previous
  }
  $feed connect $previous
  return [expr {$repeaters + 1}]
}

proc btag_residual {residuals name} {
  return [expr {[dict exists $residuals $name] ? [dict get $residuals $name] : 0.0}]
}

# Rounds of tap choice and measurement. The branch delay is modelled at
# each corner as a fixed part plus a part for each segment, fitted to the
# branches measured so far, and each macro's own residual of the last
# round is added. A branch may take up to three segments more than its
# length needs. The error of a choice is the larger of its FF and SS misses
# of the plan's offsets.
set offset_ss 50.0
set target_ff [expr {$mean_ff - $offset_ff}]
set target_ss [expr {$mean_ss - $offset_ss}]
set model_ff {10.0 15.0}
set model_ss {20.0 28.0}
set points_ff {}
set points_ss {}
set residual_ff {}
set residual_ss {}
set branches {}
set kept {}
for {set round 0} {$round < 4} {incr round} {
  foreach macro $macros {
    lassign $macro name root tap
    set pin [[[$block findInst $name] findITerm clk] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_error 1e30
    foreach candidate [btag_taps $root] {
      lassign $candidate net driver arrival_ff arrival_ss
      lassign [$driver getLocation] dx dy
      set shortest [expr {max(1, int(ceil((abs($dx - $px) + abs($dy - $py)) * $um_per_dbu / 40.0)))}]
      for {set segments $shortest} {$segments <= $shortest + 3} {incr segments} {
        set error_ff [expr {$arrival_ff + [lindex $model_ff 0] + [lindex $model_ff 1] * $segments \
                              + [btag_residual $residual_ff $name] - $target_ff}]
        set error_ss [expr {$arrival_ss + [lindex $model_ss 0] + [lindex $model_ss 1] * $segments \
                              + [btag_residual $residual_ss $name] - $target_ss}]
        set error [expr {max(abs($error_ff), abs($error_ss))}]
        if {$error < $best_error} {
          set best_error $error
          set best [concat $candidate $segments]
        }
      }
    }
    if {$best eq ""} {
      error "cts_post: no tree net under [$root getName] for macro $name"
    }
    lassign $best net driver arrival_ff arrival_ss segments
    set index [lindex [split [$tap getName] _] end]
    set segments [btag_build_branch $index $tap [$block findInst "clkbuf_macro_$index"] $net $driver $segments $um_per_dbu]
    dict set chosen $name [list $net $driver $arrival_ff $arrival_ss $segments]
  }
  estimate_parasitics -placement
  foreach macro $macros {
    lassign $macro name root tap
    lassign [dict get $chosen $name] net driver arrival_ff arrival_ss segments
    set tap_pin [btag_driver $net]
    set measured_ff [btag_arrival "$name/clk" arrival_min_rise]
    set measured_ss [btag_arrival "$name/clk" arrival_max_rise]
    set branch_ff [expr {$measured_ff - [btag_pin_arrival $tap_pin arrival_min_rise]}]
    set branch_ss [expr {$measured_ss - [btag_pin_arrival $tap_pin arrival_max_rise]}]
    lappend points_ff [list $segments $branch_ff]
    lappend points_ss [list $segments $branch_ss]
    dict set branches $name [list $segments $branch_ff $branch_ss]
    set error [expr {max(abs($measured_ff - $target_ff), abs($measured_ss - $target_ss))}]
    if {![dict exists $kept $name] || $error < [lindex [dict get $kept $name] 1]} {
      dict set kept $name [list [dict get $chosen $name] $error]
    }
  }
  foreach corner {ff ss} {
    set fit [btag_fit [set points_$corner]]
    if {$fit ne ""} {
      set model_$corner $fit
    }
  }
  dict for {name branch} $branches {
    lassign $branch segments branch_ff branch_ss
    dict set residual_ff $name [expr {$branch_ff - [lindex $model_ff 0] - [lindex $model_ff 1] * $segments}]
    dict set residual_ss $name [expr {$branch_ss - [lindex $model_ss 0] - [lindex $model_ss 1] * $segments}]
  }
  puts [format "cts_post: branch model round %d, FF %.1f ps + %.1f ps a segment, SS %.1f ps + %.1f ps a segment" $round \
    {*}$model_ff {*}$model_ss]
}
set report {}
foreach macro $macros {
  lassign $macro name root tap
  lassign [lindex [dict get $kept $name] 0] net driver arrival_ff arrival_ss segments
  set index [lindex [split [$tap getName] _] end]
  set segments [btag_build_branch $index $tap [$block findInst "clkbuf_macro_$index"] $net $driver $segments $um_per_dbu]
  lappend report [list $name [$net getName] $segments]
}
estimate_parasitics -placement

puts "cts_post: macro clock pins (arrival and offset against the register mean)"
puts [format "  %-28s %-24s %8s %8s %8s %8s %8s" macro tap segments FF_ps off_FF SS_ps off_SS]
foreach row $report {
  lassign $row name net segments
  set ff [btag_arrival "$name/clk" arrival_min_rise]
  set ss [btag_arrival "$name/clk" arrival_max_rise]
  puts [format "  %-28s %-24s %8d %8.1f %8.1f %8.1f %8.1f" $name $net $segments $ff [expr {$mean_ff - $ff}] \
          $ss [expr {$mean_ss - $ss}]]
}

# ---------------------------------------------------------------------------
# Leaf balance
# ---------------------------------------------------------------------------
# The ungated register tree spreads over about 50 ps at SS by itself, the
# macro taps delay it by about 10 ps more, and the fit lanes arrive
# earliest. This step comes last, so that it sees the final latest register. Every leaf buffer whose earliest register
# lies more than the skew goal before the latest register is made smaller,
# one size at a time, while the added delay stays within the shortfall and
# the clock-pin slew at SS stays under its cap. The clock-pin slew limit of
# 60 ps at TT is about 75 ps at SS.
set skew_goal_ss 35.0
set slew_cap_ss  65.0
set leaf_sizes {BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}

proc btag_leaf_pins {inst} {
  set pins {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match {SDFHx*} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins "[[$iterm getInst] getName]/CLK"
    }
  }
  return $pins
}

proc btag_leaf_figures {pins} {
  set low 1e9
  set slew 0.0
  foreach pin $pins {
    set low [expr {min($low, [btag_arrival $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max_rise])}]
  }
  return [list $low $slew]
}

set leaves {}
set latest -1e9
foreach inst [$block getInsts] {
  if {![string match {BUFx12_*} [[$inst getMaster] getName]]} {
    continue
  }
  set pins [btag_leaf_pins $inst]
  if {[llength $pins]} {
    lappend leaves [list $inst $pins]
  }
}
foreach inst [$block getInsts] {
  if {[string match {SDFHx*} [[$inst getMaster] getName]]} {
    set latest [expr {max($latest, [btag_arrival "[$inst getName]/CLK" arrival_max_rise])}]
  }
}
set floor_ss [expr {$latest - $skew_goal_ss}]

# All leaves step down together, one timing update a round. A leaf whose
# step overshoots its shortfall or its slew cap goes back one size and stops.
set active {}
foreach leaf $leaves {
  lassign $leaf inst pins
  lassign [btag_leaf_figures $pins] low slew
  set shortfall [expr {$floor_ss - $low}]
  if {$shortfall >= 2.0} {
    lappend active [list $inst $pins $low $shortfall [$inst getMaster]]
  }
}
set resized 0
foreach size $leaf_sizes {
  if {![llength $active]} {
    break
  }
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  foreach leaf $active {
    [lindex $leaf 0] swapMaster $master
  }
  set next {}
  set back {}
  foreach leaf $active {
    lassign $leaf inst pins low shortfall previous
    lassign [btag_leaf_figures $pins] trial_low trial_slew
    set added [expr {$trial_low - $low}]
    if {$trial_slew > $slew_cap_ss || $added > $shortfall + 2.0} {
      lappend back [list $inst $previous]
    } elseif {$added < $shortfall - 2.0} {
      lappend next [list $inst $pins $low $shortfall $master]
    }
  }
  foreach entry $back {
    lassign $entry inst previous
    $inst swapMaster $previous
  }
  set active $next
}
foreach leaf $leaves {
  if {[[[lindex $leaf 0] getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
    incr resized
  }
}
estimate_parasitics -placement
puts [format "cts_post: %d of %d leaf buffers made smaller, floor %.1f ps at SS below the latest register at %.1f ps" \
  $resized [llength $leaves] $floor_ss $latest]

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
