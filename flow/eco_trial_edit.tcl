# ---------------------------------------------------------------------------
# eco_trial_edit.tcl : trial ECO cells beside the bank read stage
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_trial_wires.tcl]

set base_dir  $::env(ECO_TRIAL_BASE)
set trial_dir $::env(ECO_TRIAL_DIR)
file mkdir $trial_dir

read_db $base_dir/6_final.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Wires of the base
# ---------------------------------------------------------------------------
set nets [eco_trial_write_signatures $block $trial_dir/base_wires.txt]
eco_trial_log "base: $nets routed nets signed"

# ---------------------------------------------------------------------------
# Read stage of each lane
# ---------------------------------------------------------------------------
# The read stage is every register of the lane whose D is reached from a
# bank's dout through at most three gates (the bank select and merge).
proc eco_trial_is_register {master} {
  return [expr {[string match "SDF*" $master] || [string match "DFF*" $master]}]
}

proc eco_trial_read_stage {block lane} {
  set front {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$lane.*" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend front [list [$iterm getNet] 0]
        }
      }
    }
  }
  set registers [dict create]
  set seen [dict create]
  while {[llength $front]} {
    lassign [lindex $front 0] net depth
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[eco_trial_is_register [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set registers [$inst getName] $inst
        }
      } elseif {$depth < 3 && ![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend front [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

proc eco_trial_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Masters
# ---------------------------------------------------------------------------
foreach {role name} {
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    nand3 NAND3x1_ASAP7_75t_L
    flop  DFFHQNx1_ASAP7_75t_L
    tie   TIELOx1_ASAP7_75t_L} {
  set master($role) [$db findMaster $name]
  if {$master($role) eq "NULL"} {
    eco_trial_fail "master $name is not in the database"
  }
}

set changed [dict create]
set new_cells {}
set taps {}
set leaves {}

proc eco_trial_cell {role name x y} {
  set inst [odb::dbInst_create $::block $::master($role) $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc eco_trial_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  dict set ::changed $name 1
  return $net
}

# Tie the cell's supply pins as the flow's global connection does
proc eco_trial_supply {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {VDD VSS}} {
      $iterm connect [$::block findNet $pin]
    }
  }
}

# ---------------------------------------------------------------------------
# Gate trees
# ---------------------------------------------------------------------------
# In each lane, 96 of the 120 read-stage registers (every fifth left out,
# in order of x) feed 48 NAND2 gates in pairs; NOR2 and NAND2 levels of
# 24, 12, 6 and 3 gates and one NAND3 follow, and the NAND3 drives D of a
# new flop on the clock leaf net of the register nearest to it. Each gate
# starts at the centre of its inputs and is then legalised. The flop's
# output stays open, so that the trees load the read stage but change no
# function.
foreach lane {u_lane0 u_lane1} {
  set stage [eco_trial_read_stage $block $lane]
  if {[llength $stage] < 96} {
    eco_trial_fail "$lane: [llength $stage] read-stage registers, 96 needed"
  }
  set ordered {}
  foreach inst $stage {
    lappend ordered [list $inst {*}[eco_trial_center $inst]]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set sources {}
  set index 0
  foreach entry $ordered {
    if {$index % 5 != 4 && [llength $sources] < 96} {
      lassign $entry inst x y
      set output [$inst findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        eco_trial_fail "$lane: [$inst getName] has no net on QN"
      }
      lappend sources [list [$output getNet] $x $y]
      dict set changed [[$output getNet] getName] 1
      lappend taps [$inst getName]
    }
    incr index
  }
  eco_trial_log "$lane: [llength $stage] read-stage registers, [llength $sources] tapped"

  set level 0
  foreach {role width} {nand2 2 nor2 2 nand2 2 nor2 2 nand2 2 nand3 3} {
    set outputs {}
    set count [expr {[llength $sources] / $width}]
    for {set gate 0} {$gate < $count} {incr gate} {
      set inputs [lrange $sources [expr {$gate * $width}] [expr {$gate * $width + $width - 1}]]
      set sx 0
      set sy 0
      foreach input $inputs {
        incr sx [lindex $input 1]
        incr sy [lindex $input 2]
      }
      set x [expr {$sx / $width}]
      set y [expr {$sy / $width}]
      set inst [eco_trial_cell $role eco_trial_${lane}_g${level}_$gate $x $y]
      eco_trial_supply $inst
      foreach input $inputs pin {A B C} {
        if {$input ne ""} {
          [$inst findITerm $pin] connect [lindex $input 0]
        }
      }
      set net [eco_trial_net eco_trial_${lane}_n${level}_$gate]
      [$inst findITerm Y] connect $net
      lappend outputs [list $net $x $y]
    }
    if {[llength $sources] % $width} {
      eco_trial_fail "$lane level $level: [llength $sources] inputs for gates of $width"
    }
    set sources $outputs
    incr level
  }
  lassign [lindex $sources 0] root x y

  set nearest ""
  set best 1e12
  foreach entry $ordered {
    lassign $entry inst rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set flop [eco_trial_cell flop eco_trial_${lane}_flop $x $y]
  eco_trial_supply $flop
  [$flop findITerm D] connect $root
  [$flop findITerm CLK] connect $leaf
  dict set changed [$leaf getName] 1
  lappend leaves [$leaf getName]
  eco_trial_log "$lane: [llength $new_cells] new cells so far, flop on clock leaf [$leaf getName]"
}

# ---------------------------------------------------------------------------
# Configuration flop
# ---------------------------------------------------------------------------
# The flop goes on the first leaf net below the control gate, beside that
# leaf's registers, with D tied low.
set leaf_buffer [$block findInst clkbuf_leaf_0_u_cfg.control_clk]
if {$leaf_buffer eq "NULL"} {
  eco_trial_fail "no leaf buffer clkbuf_leaf_0_u_cfg.control_clk"
}
set leaf [[$leaf_buffer findITerm Y] getNet]
set sx 0
set sy 0
set sinks 0
foreach iterm [$leaf getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lassign [eco_trial_center [$iterm getInst]] x y
    incr sx $x
    incr sy $y
    incr sinks
  }
}
set x [expr {$sx / $sinks}]
set y [expr {$sy / $sinks}]
set flop [eco_trial_cell flop eco_trial_cfg_flop $x $y]
set tie  [eco_trial_cell tie eco_trial_cfg_tie $x $y]
eco_trial_supply $flop
eco_trial_supply $tie
set tied [eco_trial_net eco_trial_cfg_tied]
[$tie findITerm L] connect $tied
[$flop findITerm D] connect $tied
[$flop findITerm CLK] connect $leaf
dict set changed [$leaf getName] 1
lappend leaves [$leaf getName]
eco_trial_log "u_cfg: flop on clock leaf [$leaf getName] ($sinks sinks)"

# ---------------------------------------------------------------------------
# Legalise the new cells only
# ---------------------------------------------------------------------------
remove_fillers
set fresh [dict create]
foreach inst $new_cells {
  dict set fresh [$inst getName] [$inst getLocation]
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held [list $inst [$inst getLocation]]
  }
}
detailed_placement
foreach entry $held {
  [lindex $entry 0] setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach entry $held {
  lassign $entry inst location
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved} {
  eco_trial_fail "$moved held cells moved in legalisation"
}
set worst 0
set total 0
foreach inst $new_cells {
  lassign [dict get $fresh [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set worst [expr {max($worst, $distance)}]
  incr total $distance
}
eco_trial_log [format "%d new cells legalised, %d held cells unmoved; displacement mean %.2f um, worst %.2f um" \
                 [llength $new_cells] [llength $held] [expr {$total / 1000.0 / [llength $new_cells]}] [expr {$worst / 1000.0}]]
filler_placement $::env(FILL_CELLS)

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
foreach {name items} [list changed_nets.txt [dict keys $changed] taps.txt $taps leaves.txt $leaves \
                        new_cells.txt [lmap inst $new_cells {$inst getName}]] {
  set file [open $trial_dir/$name w]
  puts $file [join $items "\n"]
  close $file
}
eco_trial_log "[dict size $changed] changed nets: [expr {[dict size $changed] - [llength $taps] - [llength [lsort -unique $leaves]]}] new,\
               [llength $taps] register outputs, [llength [lsort -unique $leaves]] clock leaves"
# OpenROAD writes the slice's soft partial placement blockages as
# "+ SOFT + PARTIAL", which its own DEF reader refuses (DEFPARS-6543).
# They are written as partial only; the check stage marks them soft again.
write_def $trial_dir/patched_raw.def
exec sed -e {/^BLOCKAGES/,/^END BLOCKAGES/s/+ SOFT + PARTIAL/+ PARTIAL/} \
  $trial_dir/patched_raw.def > $trial_dir/patched.def
file delete $trial_dir/patched_raw.def
write_db  $trial_dir/patched.odb
eco_trial_log "wrote $trial_dir/patched.def and patched.odb"
