# ---------------------------------------------------------------------------
# eco_z0_edit.tcl : z0 cut cells, window flops and scan splice
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_trial_wires.tcl]

set eco_dir $::env(ECO_Z0_DIR)

proc eco_log {text} {
  puts "eco_z0: $text"
}

proc eco_fail {text} {
  puts "eco_z0: FAIL $text"
  exit 1
}

# Slow corner only: the sizing step below repairs setup
foreach file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(ECO_BASE_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Wires of the base
# ---------------------------------------------------------------------------
set nets [eco_trial_write_signatures $block $eco_dir/base_wires.txt]
eco_log "base: $nets routed nets signed"

# ---------------------------------------------------------------------------
# Patch from cone_patch.py
# ---------------------------------------------------------------------------
# Net names come from the base's own netlist, in which a name may stand
# with or without the escapes of the database.
proc eco_net {name} {
  global block changed
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL" && [string match "eco_z0_net_*" $name]} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  if {$net eq "NULL"} {
    eco_fail "net $name is neither in the base nor new"
  }
  dict set changed [$net getName] 1
  return $net
}

proc eco_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    eco_fail "instance $name is not in the base"
  }
  return $inst
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    eco_fail "master $name is not in the database"
  }
  return $master
}

# Supply pins as the flow's global connection ties them
proc eco_supply {inst} {
  global block
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {VDD VSS}} {
      $iterm connect [$block findNet $pin]
    }
  }
}

set changed   [dict create]
set new_cells {}
set new_flops {}
set reconnected {}
set removed {}
set removed_nets {}
set clock_roots [dict create]
set flop_root [dict create]

# New flops are scan flops, as every flop of the base
set scan_master(DFFHQNx1_ASAP7_75t_L) SDFHx1_ASAP7_75t_L

set file [open $::env(ECO_Z0_PATCH)]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    register {
      lassign $fields kind name master
      if {![info exists scan_master($master)]} {
        eco_fail "no scan flop for $master of $name"
      }
      # Brackets escaped as in the base's register names, so that SPEF
      # and netlist name the flop as they name every other register
      set inst [odb::dbInst_create $block [eco_master $scan_master($master)] [string map {[ \\[ ] \\]} $name]]
      eco_supply $inst
      foreach {pin net} [lrange $fields 3 end] {
        if {$pin eq "CLK"} {
          dict set clock_roots $name $net
          dict set flop_root [$inst getName] $net
          continue
        }
        [$inst findITerm $pin] connect [eco_net $net]
      }
      lappend new_flops $inst
      lappend new_cells $inst
    }
    cell {
      lassign $fields kind name master group
      set inst [odb::dbInst_create $block [eco_master $master] $name]
      eco_supply $inst
      foreach {pin net} [lrange $fields 4 end] {
        [$inst findITerm $pin] connect [eco_net $net]
      }
      lappend new_cells $inst
    }
    connect {
      lassign $fields kind name pin new old
      set iterm [[eco_inst $name] findITerm $pin]
      if {[[$iterm getNet] getName] ne [[eco_net $old] getName]} {
        eco_fail "$name/$pin is not on $old"
      }
      $iterm disconnect
      $iterm connect [eco_net $new]
      lappend reconnected [list $name [eco_net $old]]
    }
    "" {}
    default {
      eco_fail "unknown patch line: $line"
    }
  }
}
eco_log "[llength $new_cells] cells and [llength $new_flops] flops created, [llength $reconnected] registers reconnected"

# ---------------------------------------------------------------------------
# Dead gates of the old cones
# ---------------------------------------------------------------------------
proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc eco_sweep {net} {
  global removed changed
  if {[eco_loads $net]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [llength [$driver getITerms]] > 8} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  lappend ::removed_nets [$net getName]
  odb::dbInst_destroy $driver
  dict unset changed [$net getName]
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    dict set changed [$input getName] 1
    eco_sweep $input
  }
}

foreach entry $reconnected {
  eco_sweep [lindex $entry 1]
}
eco_log "[llength $removed] dead gates removed: [join [lmap item $removed {lindex $item 0}] {, }]"

# ---------------------------------------------------------------------------
# Timing of the base, for the leaves' clock arrivals and the sizing below
# ---------------------------------------------------------------------------
# The leaves are ranked by their clock arrival at SS with the base's
# sign-off extraction (ECO_BASE_SPEF_SS) where it is given: the placement
# estimate ranked lane 0's leaves otherwise (it put leaf 164 at 513.6 ps
# as the latest that launches into the cut register, where sign-off's
# extraction of run eco_trim clocked it 43 ps before leaf 178). The sizing
# below uses placement estimates.
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ECO_BASE_SPEF_SS)] && $::env(ECO_BASE_SPEF_SS) ne ""} {
  read_spef $::env(ECO_BASE_SPEF_SS)
  set arrival_source "the base's extraction $::env(ECO_BASE_SPEF_SS)"
} else {
  estimate_parasitics -placement
  set arrival_source "placement estimates (no ECO_BASE_SPEF_SS)"
}
eco_log "clock arrivals of the leaves from $arrival_source"

# STA's name of an instance's pin (the database escapes the brackets)
proc eco_sta_pin {inst pin} {
  return [get_pins -quiet "[string map {\\[ [ \\] ]} [$inst getName]]/$pin"]
}

# Latest clock arrival at SS over a leaf's register sinks, new flops aside,
# taken once for each leaf, before any new flop joins it
set leaf_arrivals [dict create]
proc eco_leaf_arrival {net} {
  global fresh leaf_arrivals
  if {[dict exists $leaf_arrivals [$net getName]]} {
    return [dict get $leaf_arrivals [$net getName]]
  }
  set latest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK" || [dict exists $fresh [$inst getName]]} {
      continue
    }
    set value [get_property [eco_sta_pin $inst CLK] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      eco_fail "no clock arrival at [$inst getName]/CLK"
    }
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  if {$latest eq ""} {
    eco_fail "leaf [$net getName] has no register sink"
  }
  dict set leaf_arrivals [$net getName] $latest
  return $latest
}

# ---------------------------------------------------------------------------
# Clock leaves of the new flops
# ---------------------------------------------------------------------------
# The leaves are the nets below the flops' clock in the ECO netlist that
# drive register clock pins.
proc eco_is_register {inst} {
  return [[$inst getMaster] isSequential]
}

set leaves_of [dict create]
foreach root [lsort -unique [dict values $clock_roots]] {
  set leaves [dict create]
  set front [list [eco_net $root]]
  dict unset changed [[eco_net $root] getName]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[eco_is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict incr leaves [$net getName]
      } elseif {[string match "BUF*" [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  if {![dict size $leaves]} {
    eco_fail "no clock leaf found below $root"
  }
  dict set leaves_of $root $leaves
}

# Arrivals of every leaf, before a new flop joins one
set fresh [dict create]
foreach inst $new_cells {
  dict set fresh [$inst getName] 1
}
dict for {root leaves} $leaves_of {
  foreach name [dict keys $leaves] {
    eco_leaf_arrival [$block findNet $name]
  }
}

proc eco_center {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc eco_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

# A flop whose output reaches a base register through new cells alone
# joins that register's leaf, so that the path between them sees no skew.
proc eco_reader_leaf {flop leaves} {
  global fresh
  set front [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          set clock [[$inst findITerm CLK] getNet]
          if {![dict exists $fresh [$inst getName]] && $clock ne "NULL" && [dict exists $leaves [$clock getName]]} {
            return [$clock getName]
          }
        } elseif {[dict exists $fresh [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return ""
}

# Levels of new logic in front of a flop's D pin, and the leaves of the
# base registers that launch into it through new cells: {levels {leaf
# count ...}}
proc eco_launch_leaves {flop leaves} {
  global fresh
  set counts [dict create]
  set seen [dict create]
  set front [list [[$flop findITerm D] getNet]]
  set levels 0
  while {[llength $front] && $levels < 64} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        set clock [[$inst findITerm CLK] getNet]
        if {![dict exists $fresh [$inst getName]] && $clock ne "NULL" && [dict exists $leaves [$clock getName]]} {
          dict incr counts [$clock getName]
        }
      } elseif {[dict exists $fresh [$inst getName]]} {
        foreach input [$inst getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set front $next
  }
  return [list $levels $counts]
}

# Levels of new logic behind a flop's output, up to the first register
proc eco_reader_levels {flop} {
  global fresh
  set front [list [[$flop findITerm QN] getNet]]
  set levels 0
  while {[llength $front] && $levels < 64} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [dict exists $fresh [$inst getName]] && ![[$inst getMaster] isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set front $next
  }
  return $levels
}

set fresh [dict create]
foreach inst $new_cells {
  dict set fresh [$inst getName] 1
}
# 1 where key a ranks before key b (lists of numbers, first differing one)
proc eco_key_less {a b} {
  foreach x $a y $b {
    if {$x != $y} {
      return [expr {$x < $y}]
    }
  }
  return 0
}

# Scan enable of a flop from the register of its leaf nearest to the
# point {x y}; returns that register
proc eco_scan_enable {flop point} {
  set leaf [[$flop findITerm CLK] getNet]
  set nearest ""
  set best_distance 1e12
  lassign $point x y
  foreach sink [eco_sinks $leaf] {
    set enable [$sink findITerm SE]
    if {$sink eq $flop || $enable eq "NULL" || [$enable getNet] eq "NULL"} {
      continue
    }
    lassign [eco_center [list $sink]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $sink
    }
  }
  if {$nearest eq ""} {
    eco_fail "leaf [$leaf getName] has no register with a scan enable"
  }
  set pin [$flop findITerm SE]
  if {[$pin getNet] ne "NULL"} {
    dict set ::changed [[$pin getNet] getName] 1
    $pin disconnect
  }
  $pin connect [eco_net [[[$nearest findITerm SE] getNet] getName]]
  return $nearest
}

set place [dict create]
set leaves_taken [dict create]
foreach flop $new_flops {
  set root [dict get $flop_root [$flop getName]]
  set leaves [dict get $leaves_of $root]
  # A flop with more new logic in front of it than behind it (the cut
  # register, on the lane clock) joins the latest of the leaves whose
  # registers launch into it on its own clock, so that the paths in front
  # gain what the leaves differ by; the sizing step below may move it to
  # the leaf of its worst path's launch register. The path behind it is
  # one level long. Other flops join the leaf of the register that they
  # feed through new cells alone.
  lassign [eco_launch_leaves $flop $leaves] front_levels launch
  set back_levels [eco_reader_levels $flop]
  set best ""
  if {$front_levels > $back_levels && [dict size $launch]} {
    set best_arrival ""
    dict for {name count} $launch {
      set arrival [eco_leaf_arrival [$block findNet $name]]
      if {$best eq "" || $arrival > $best_arrival} {
        set best $name
        set best_arrival $arrival
      }
    }
    eco_log [format "%s: %d new levels in front, %d behind; latest launch leaf %s (%d of %d launching registers,\
             %.1f ps at SS estimated)" [$flop getName] $front_levels $back_levels $best [dict get $launch $best] \
             [tcl::mathop::+ {*}[dict values $launch]] $best_arrival]
  } else {
    set best [eco_reader_leaf $flop $leaves]
  }
  # Otherwise the flop joins the earliest leaf of its clock among those with
  # the fewest new flops, so that it adds no late register to the tree and
  # the flops spread over the leaves: on the leaf
  # with the fewest sinks, run eco_trim's window flop u_cfg.z0_window[6]
  # became the latest register (skew 59.2 ps at SS against 50) and its
  # clock slew reached 62.0 ps at TT against 60.
  if {$best eq ""} {
    set best_key ""
    dict for {name count} $leaves {
      set taken [expr {[dict exists $leaves_taken $name] ? [dict get $leaves_taken $name] : 0}]
      set key [list $taken [eco_leaf_arrival [$block findNet $name]]]
      if {$best eq "" || [eco_key_less $key $best_key]} {
        set best $name
        set best_key $key
      }
    }
    eco_log [format "%s: earliest leaf %s of %d, %d new flops on it before (%.1f ps at SS estimated)" \
               [$flop getName] $best [dict size $leaves] {*}$best_key]
  }
  dict incr leaves_taken $best
  set leaf [eco_net $best]
  [$flop findITerm CLK] connect $leaf
  dict incr leaves $best
  dict set leaves_of $root $leaves
  set sinks [eco_sinks $leaf]
  dict set place [$flop getName] [eco_center [lsearch -all -inline -not $sinks $flop]]
  set nearest [eco_scan_enable $flop [dict get $place [$flop getName]]]
  eco_log "[$flop getName] on $best ([llength $sinks] sinks), scan enable of [$nearest getName]"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is followed from its scan_in port through SI pins, buffers
# included. A window flop goes into a chain that is among the shortest
# at the time, at the link nearest to it, so that the lengths stay within
# one of each other.
proc eco_next {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next [list $inst $net]
    } elseif {[string match "BUF*" [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend next {*}[eco_next [$output getNet]]
        }
      }
    }
  }
  return $next
}

set chains [dict create]
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  set links {}
  set net [$bterm getNet]
  while 1 {
    set next [eco_next $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      eco_fail "[$bterm getName]: [llength $next] SI pins after [$net getName]"
    }
    lassign [lindex $next 0] flop link
    lappend links [list $flop $link]
    set net [[$flop findITerm QN] getNet]
  }
  dict set chains [$bterm getName] $links
}
if {[dict size $chains] == 0} {
  eco_fail "no scan chain found"
}
set lengths [lmap {name links} $chains {llength $links}]
eco_log "[dict size $chains] scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# A new flop follows a register of its own leaf, or else one of another
# leaf of the same clock, within 60 um and in a chain at most one longer
# than the shortest, so that the hop into its scan input sees little
# skew. Spliced behind a register of another clock, a window flop missed
# hold at FF by 13.72 ps (runs/eco_z0.rst). Otherwise the flop goes at the
# nearest link of a shortest chain.
proc eco_leaf_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  return [[$pin getNet] getName]
}


set splice_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set spliced {}

# Splice a flop standing at {x y} into a chain by the rule above
proc eco_splice {flop point} {
  global chains leaves_of flop_root splice_reach changed spliced
  set own [eco_leaf_of $flop]
  set leaves [dict get $leaves_of [dict get $flop_root [$flop getName]]]
  set shortest [tcl::mathfunc::min {*}[lmap {name links} $chains {llength $links}]]
  lassign $point x y
  set best ""
  set best_key ""
  dict for {name links} $chains {
    if {[llength $links] > $shortest + 1} {
      continue
    }
    set index 0
    foreach entry $links {
      if {$index > 0} {
        set before [lindex $links $index-1 0]
        set leaf [eco_leaf_of $before]
        set rank [expr {$leaf eq $own ? 0 : ([dict exists $leaves $leaf] ? 1 : 2)}]
        lassign [eco_center [list $before]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$rank < 2 && $distance <= $splice_reach} {
          set key [list $rank [llength $links] $distance]
          if {$best_key eq "" || [eco_key_less $key $best_key]} {
            set best_key $key
            set best [list $name $index]
          }
        }
      }
      incr index
    }
  }
  if {$best ne ""} {
    set best_distance [lindex $best_key 2]
    set rule [expr {[lindex $best_key 0] == 0 ? "behind a register of its leaf" : "behind a register of its clock"}]
  } else {
    set best_distance 1e12
    set rule "at the nearest link"
    dict for {name links} $chains {
      if {[llength $links] != $shortest} {
        continue
      }
      set index 0
      foreach entry $links {
        lassign [eco_center [list [lindex $entry 0]]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $name $index]
        }
        incr index
      }
    }
  }
  lassign $best name index
  set links [dict get $chains $name]
  lassign [lindex $links $index] next link
  set input [$next findITerm SI]
  $input disconnect
  [$flop findITerm SI] connect $link
  set output [[$flop findITerm QN] getNet]
  $input connect $output
  dict set changed [$link getName] 1
  dict set changed [$output getName] 1
  # The next register's link is now the new flop's output
  set links [lreplace $links $index $index [list $next $output]]
  dict set chains $name [linsert $links $index [list $flop $link]]
  lappend spliced [list [$flop getName] $name [$next getName]]
  eco_log [format "%s spliced into %s ahead of %s, %s, %.1f um away" [$flop getName] $name [$next getName] \
             $rule [expr {$best_distance / 1000.0}]]
}

# Take a spliced flop out of its chain again: the next register reads the
# flop's link once more
proc eco_unsplice {flop} {
  global chains changed spliced
  dict for {name links} $chains {
    set index [lsearch -exact [lmap entry $links {lindex $entry 0}] $flop]
    if {$index < 0} {
      continue
    }
    if {$index + 1 >= [llength $links]} {
      eco_fail "[$flop getName] ends chain $name"
    }
    set link [lindex $links $index 1]
    set next [lindex $links $index+1 0]
    set input [$next findITerm SI]
    $input disconnect
    $input connect $link
    [$flop findITerm SI] disconnect
    dict set changed [$link getName] 1
    dict set changed [[[$flop findITerm QN] getNet] getName] 1
    set links [lreplace $links $index+1 $index+1 [list $next $link]]
    dict set chains $name [lreplace $links $index $index]
    set spliced [lsearch -all -inline -not -index 0 -exact $spliced [$flop getName]]
    eco_log "[$flop getName] taken out of $name ahead of [$next getName]"
    return
  }
  eco_fail "[$flop getName] is in no scan chain"
}

foreach flop $new_flops {
  eco_splice $flop [dict get $place [$flop getName]]
}
set lengths [lmap {name links} $chains {llength $links}]
eco_log "scan chains now of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# ---------------------------------------------------------------------------
# Starting places
# ---------------------------------------------------------------------------
# A flop starts at the centre of its leaf's sinks. Every other new cell
# starts at the centre of the cells that drive its inputs and read its
# output, found again ten times as the new cells settle.
set fresh [dict create]
foreach inst $new_cells {
  dict set fresh [$inst getName] 1
}
foreach inst $new_cells {
  if {![dict exists $place [$inst getName]]} {
    dict set place [$inst getName] [eco_center [lindex $new_flops 0]]
  }
}
proc eco_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [expr {[$iterm getIoType] eq "OUTPUT"}]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {$output != ([$other getIoType] eq "OUTPUT")} {
        lappend neighbours [$other getInst]
      }
    }
  }
  return $neighbours
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_cells {
    if {$inst in $new_flops} {
      continue
    }
    set sx 0
    set sy 0
    set count 0
    foreach other [eco_neighbours $inst] {
      if {[dict exists $fresh [$other getName]]} {
        lassign [dict get $place [$other getName]] ox oy
      } else {
        lassign [eco_center [list $other]] ox oy
      }
      incr sx $ox
      incr sy $oy
      incr count
    }
    if {$count} {
      dict set place [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
}

# ---------------------------------------------------------------------------
# Legalise the new cells only
# ---------------------------------------------------------------------------
# The fillers are taken out for the legaliser and put back where no new
# cell now stands, under their own names; only the gaps next to new cells
# get new fillers.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [string match "DECAP*" [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[string match "DECAP*" [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $box / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held [list $inst [$inst getLocation]]
  }
}
set before [dict create]
foreach inst $new_cells {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach entry $held {
  [lindex $entry 0] setPlacementStatus PLACED
}
set moved 0
foreach entry $held {
  lassign $entry inst location
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved} {
  eco_fail "$moved held cells moved in legalisation"
}
set worst 0
set total 0
foreach inst $new_cells {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set worst [expr {max($worst, $distance)}]
  incr total $distance
}
eco_log [format "%d new cells legalised, %d held cells unmoved; displacement mean %.2f um, worst %.2f um" \
           [llength $new_cells] [llength $held] [expr {$total / 1000.0 / [llength $new_cells]}] [expr {$worst / 1000.0}]]

# ---------------------------------------------------------------------------
# Sizing of the new cells
# ---------------------------------------------------------------------------
# Every base cell is set dont_touch, so that repair_timing sizes and swaps
# Vt on the new cells only. Buffering stays off, since each buffer would
# count against the ECO's cell limit. Wires are placement estimates at SS.
estimate_parasitics -placement

proc eco_slack_report {label} {
  global new_cells
  set pins {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins -quiet [$iterm getName /]]
      }
    }
  }
  set path [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
  set slack [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]
  set count 0
  foreach path [find_timing_paths -path_delay max -through $pins -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  eco_log "$label: worst setup through new cells $slack ps, $count endpoints below 0"
  return $pins
}

set new_pins [eco_slack_report "before sizing"]
set sizes [dict create]
foreach inst $new_cells {
  dict set sizes [$inst getName] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  if {![dict exists $fresh [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set count_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# The base cells that drive the new cells are sized next, since the new
# loads slow them. A base cell keeps its origin. One that grows must fit in
# the space that the fillers left, and its nets are then routed anew; a Vt
# swap keeps the footprint and the pins, so its wires stand.
set drivers [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      # Registers keep their cells: the z0 read registers have 2.91 ps of
      # hold at FF on their other loads, which a faster clock-to-output
      # would take.
      if {[$other getIoType] eq "OUTPUT" && ![dict exists $fresh [$driver getName]]
          && ![[$driver getMaster] isSequential]} {
        dict set drivers [$driver getName] $driver
      }
    }
  }
}

proc eco_overlaps {inst} {
  global block fresh
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set core [$block getCoreArea]
  if {$x2 > [$core xMax]} {
    return 1
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [dict exists $fresh [$other getName]]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < $x2 && [$obox xMax] > $x1 && [$obox yMin] < $y2 && [$obox yMax] > $y1} {
      return 1
    }
  }
  return 0
}

# A size that does not fit is taken back, the cell keeps its footprint
# in the SLVT twin where there is one, and the repair runs again without
# it.
dict for {name inst} $drivers {
  dict set sizes $name [[$inst getMaster] getName]
}
set frozen [dict create]
for {set round 1} {$round <= 3} {incr round} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
  }
  dict for {name inst} $drivers {
    if {![dict exists $frozen $name]} {
      $inst setDoNotTouch 0
    }
  }
  repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set taken_back 0
  dict for {name inst} $drivers {
    set original [eco_master [dict get $sizes $name]]
    if {[dict exists $frozen $name] || [[$inst getMaster] getWidth] == [$original getWidth]} {
      continue
    }
    if {[eco_overlaps $inst]} {
      $inst swapMaster $original
      set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [$original getName]]]
      if {$twin ne "NULL" && [$twin getWidth] == [$original getWidth]} {
        $inst swapMaster $twin
      }
      dict set frozen $name 1
      incr taken_back
    }
  }
  eco_log "sizing round $round: $taken_back base sizes taken back"
  if {$taken_back == 0} {
    break
  }
}

set swapped 0
set grown 0
dict for {name inst} $drivers {
  set original [eco_master [dict get $sizes $name]]
  if {[$inst getMaster] eq $original} {
    continue
  }
  if {[[$inst getMaster] getWidth] == [$original getWidth]} {
    incr swapped
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] 1
    }
  }
  incr grown
}
eco_log "base cells that drive new cells: [dict size $drivers], $swapped swapped in Vt, $grown grown in place"
# ---------------------------------------------------------------------------
# Drive of the new cells for slew
# ---------------------------------------------------------------------------
# The sizing above judges setup only. In run eco_trim each window flop
# (SDFHx1) drove its bit to both lanes' cuts, to the readback and to the
# next register of its scan chain, and 20 inputs saw up to 446.8 ps of
# slew at SS against the limit of 320 ps (sign-off extraction); the
# placement estimate of the same database gave 438.5 ps at the worst of
# them. Every net that a new cell drives is brought to ECO_SLEW_TARGET (ps
# at SS, placement estimate; 250 unless set) by the next larger cell of
# the same function and threshold voltage, flops included (SDFHx1 to x4),
# until the largest. No buffer is added, since each counts against the
# ECO's cell limit.
set slew_target [expr {[info exists ::env(ECO_SLEW_TARGET)] && $::env(ECO_SLEW_TARGET) ne "" ? $::env(ECO_SLEW_TARGET) : 250}]
set dont_use_patterns [split $::env(DONT_USE_CELLS)]

# The next larger master of the same function, pins and threshold voltage,
# or NULL
proc eco_stronger {master} {
  global dont_use_patterns
  if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> stem drive flag vt]} {
    return NULL
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} [$other getName] -> other_stem other_drive other_flag other_vt]} {
        continue
      }
      if {$other_stem ne $stem || $other_flag ne $flag || $other_vt ne $vt || $other_drive <= $drive} {
        continue
      }
      # The scan flops are barred from synthesis only
      set skip 0
      foreach pattern $dont_use_patterns {
        if {[string match $pattern [$other getName]] && ![string match "SDFH*" [$other getName]]} {
          set skip 1
        }
      }
      if {$skip || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      if {$best eq "NULL" || $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Worst slew at SS over the loads of a net
proc eco_net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set value [get_property [eco_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $value]} {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Grow the drivers of new cells' nets over the slew target; returns the
# number of cells grown
proc eco_slew_rounds {label} {
  global new_cells slew_target
  set total 0
  for {set round 1} {$round <= 8} {incr round} {
    set grown_for_slew 0
    set over 0
    foreach inst $new_cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[eco_net_slew $net] <= $slew_target} {
          continue
        }
        incr over
        set stronger [eco_stronger [$inst getMaster]]
        if {$stronger ne "NULL"} {
          $inst swapMaster $stronger
          incr grown_for_slew
        }
      }
    }
    incr total $grown_for_slew
    eco_log "$label: slew round $round: $over nets of new cells over $slew_target ps, $grown_for_slew drivers made larger"
    if {$grown_for_slew == 0} {
      break
    }
  }
  set left {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set value [eco_net_slew $net]
        if {$value > $slew_target} {
          lappend left [format "%s %.1f ps" [$net getName] $value]
        }
      }
    }
  }
  eco_log "$label: nets of new cells over $slew_target ps: [llength $left] [join [lrange $left 0 9] {, }]"
  return $total
}
eco_slew_rounds "after sizing"
foreach flop $new_flops {
  eco_log [format "%s is %s, its output %.1f ps at SS estimated" [$flop getName] [[$flop getMaster] getName] \
             [eco_net_slew [[$flop findITerm QN] getNet]]]
}

set resized 0
foreach inst $new_cells {
  if {[[$inst getMaster] getName] ne [dict get $sizes [$inst getName]]} {
    incr resized
  }
}
if {[llength [$block getInsts]] != $count_before} {
  eco_fail "repair_timing changed the cell count"
}
eco_log "$resized of [llength $new_cells] new cells resized or swapped"

# Legalise the cells in free with every other cell locked; a locked cell
# that moves stops the stage
proc eco_legalise {free label} {
  global block held new_cells
  set locked {}
  foreach entry $held {
    lappend locked [list [lindex $entry 0] [[lindex $entry 0] getLocation]]
  }
  foreach inst $new_cells {
    if {$inst ni $free} {
      lappend locked [list $inst [$inst getLocation]]
    }
  }
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus LOCKED
  }
  foreach inst $free {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus PLACED
  }
  foreach entry $locked {
    lassign $entry inst location
    if {[$inst getLocation] ne $location} {
      eco_fail "locked cell [$inst getName] moved in legalisation ($label)"
    }
  }
}
# Sized cells may overlap their neighbours: legalise the new cells again
eco_legalise $new_cells "second legalisation"
estimate_parasitics -placement

set leaf_moved {}

# The register ahead of a flop in its scan chain
proc eco_ahead {flop} {
  global chains
  dict for {name links} $chains {
    set index [lsearch -exact [lmap entry $links {lindex $entry 0}] $flop]
    if {$index > 0} {
      return [lindex $links $index-1 0]
    }
  }
  eco_fail "[$flop getName] has no register ahead of it in a scan chain"
}

# Delay buffers ahead of a flop's scan input, in series, placed at the
# flop and legalised with every other cell locked. Each is a new cell and
# counts against the ECO's cell limit. ECO_SI_DELAY_BUFFERS sets their
# number (2 unless set).
set si_delay_buffers [expr {[info exists ::env(ECO_SI_DELAY_BUFFERS)] && $::env(ECO_SI_DELAY_BUFFERS) ne "" ?
                            $::env(ECO_SI_DELAY_BUFFERS) : 2}]
proc eco_si_delay {flop count} {
  global block new_cells fresh changed
  set master [eco_master BUFx2_ASAP7_75t_L]
  set pin [$flop findITerm SI]
  set input [$pin getNet]
  $pin disconnect
  lassign [eco_center [list $flop]] x y
  set stem "eco_z0_si_delay_[lindex [split [$flop getName] .] 0]"
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${stem}_$index]
    eco_supply $buffer
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${stem}_net_$index]
    $output setSigType SIGNAL
    [$buffer findITerm Y] connect $output
    dict set changed [$input getName] 1
    dict set changed [$output getName] 1
    lappend new_cells $buffer
    dict set fresh [$buffer getName] 1
    lappend buffers $buffer
    set input $output
  }
  $pin connect $input
  eco_legalise $buffers "delay buffers of [$flop getName]"
}

# A cut register stands at the centre of the leaf that clocks it, and the
# leaf is chosen by the setup of the paths into it. The
# candidates are the leaf it joined above, the leaf of its worst path's
# launch register, and every leaf of its clock whose sinks' centre lies
# within ECO_CUT_LEAF_REACH um (25 unless set) of the cell that drives its
# D pin; for each, the register is put at that centre and timed with
# placement estimates, and the best worst slack wins. On the worst
# launcher's leaf the clock paths are common up to the leaf, so the slow
# corner's derating of a parted part no longer counts against the path (in
# run eco_trim it cost 12.2 ps of a 26.66 ps miss at sign-off); a leaf
# near the cone's last gate shortens the data net. Moved to leaf 402 by the
# launcher rule alone, lane 1's cut register stayed at the other end of
# the lane, 89 um from the leaf's buffer, and its clock pin's slew reached
# 89.1 ps at TT against 60 (run eco_edge).
set cut_leaf_reach [expr {([info exists ::env(ECO_CUT_LEAF_REACH)] && $::env(ECO_CUT_LEAF_REACH) ne "" ?
                           $::env(ECO_CUT_LEAF_REACH) : 25) * [$block getDbUnitsPerMicron]}]

# A net of the base by name, or a failure; unlike eco_net it does not
# count the net as changed, since a candidate leaf that is not taken
# keeps its wires
proc eco_base_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    eco_fail "net $name is not in the base"
  }
  return $net
}

# Centre of a leaf's register sinks, new flops aside
proc eco_leaf_center {name} {
  global fresh
  set sinks {}
  foreach sink [eco_sinks [eco_base_net $name]] {
    if {![dict exists $fresh [$sink getName]]} {
      lappend sinks $sink
    }
  }
  if {![llength $sinks]} {
    eco_fail "leaf $name has no register sink"
  }
  return [eco_center $sinks]
}

# Put a flop on a leaf at a point, by its centre
proc eco_put {flop leaf point} {
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect [eco_base_net $leaf]
  set master [$flop getMaster]
  lassign $point x y
  $flop setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $flop setPlacementStatus PLACED
}

# Worst setup slack into a flop's D pin, with placement estimates; returns
# {slack startpoint}. The path behind the cut register is one level long,
# and the slack report after sizing covers it.
proc eco_cut_slack {flop} {
  estimate_parasitics -placement
  set path [lindex [find_timing_paths -path_delay max -to [eco_sta_pin $flop D] -group_path_count 1] 0]
  if {$path eq ""} {
    eco_fail "no timed path into [$flop getName]"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

foreach flop $new_flops {
  set leaves [dict get $leaves_of [dict get $flop_root [$flop getName]]]
  lassign [eco_launch_leaves $flop $leaves] front_levels launch
  if {$front_levels <= [eco_reader_levels $flop] || ![dict size $launch]} {
    continue
  }
  set own [eco_leaf_of $flop]
  set own_point [eco_center [list $flop]]
  lassign [eco_cut_slack $flop] before before_start
  set candidates [dict create $own $own_point]
  set path [lindex [find_timing_paths -path_delay max -to [eco_sta_pin $flop D] -group_path_count 1] 0]
  set launcher [eco_inst [join [lrange [split [get_full_name [get_property $path startpoint]] /] 0 end-1] /]]
  set launcher_leaf [eco_leaf_of $launcher]
  if {[dict exists $launch $launcher_leaf]} {
    dict set candidates $launcher_leaf [eco_leaf_center $launcher_leaf]
  }
  set driver [[[$flop findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    eco_fail "[$flop getName] has no driver at its D pin"
  }
  lassign [eco_center [list [$driver getInst]]] dx dy
  foreach name [dict keys $leaves] {
    set point [eco_leaf_center $name]
    lassign $point cx cy
    if {abs($cx - $dx) + abs($cy - $dy) <= $cut_leaf_reach} {
      dict set candidates $name $point
    }
  }
  set best ""
  set best_slack ""
  dict for {name point} $candidates {
    eco_put $flop $name $point
    lassign [eco_cut_slack $flop] slack start
    lassign $point cx cy
    eco_log [format "%s: on %s at (%.1f, %.1f) um, %.1f um from its D driver: setup %.2f ps from %s (estimated)" \
               [$flop getName] $name [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] \
               [expr {(abs($cx - $dx) + abs($cy - $dy)) / 1000.0}] $slack $start]
    if {$best eq "" || $slack > $best_slack} {
      set best $name
      set best_slack $slack
    }
  }
  eco_put $flop $best [dict get $candidates $best]
  eco_legalise [list $flop] "cut register [$flop getName] on its leaf"
  dict set changed $own 1
  dict set changed $best 1
  foreach pin {D QN SE} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set changed [$net getName] 1
    }
  }
  set point [eco_center [list $flop]]
  eco_scan_enable $flop $point
  # The scan input was spliced behind a register near the first place. It
  # is spliced again by the same rule at the new place, and where the
  # register ahead of it still stands on another leaf, delay buffers go
  # ahead of the scan input (in section 9 of run clean3's record, lane 1's
  # cut register, moved to leaf 402, kept its scan input behind a register
  # of leaf 478 and missed hold there by 6.19 ps at FF).
  eco_unsplice $flop
  eco_splice $flop $point
  set ahead [eco_ahead $flop]
  if {[eco_leaf_of $ahead] ne $best} {
    eco_si_delay $flop $si_delay_buffers
    eco_log [format "%s: scan input from %s on %s, %d delay buffers ahead of it" [$flop getName] \
               [$ahead getName] [eco_leaf_of $ahead] $si_delay_buffers]
  }
  lappend leaf_moved $flop
  lassign [eco_cut_slack $flop] after after_start
  lassign $point fx fy
  eco_log [format "%s: from %s to %s at (%.1f, %.1f) um; setup %.2f ps (from %s) to %.2f ps (from %s), estimated" \
             [$flop getName] $own $best [expr {$fx / 1000.0}] [expr {$fy / 1000.0}] $before $before_start $after $after_start]
}
if {[llength $leaf_moved]} {
  set lengths [lmap {name links} $chains {llength $links}]
  eco_log "scan chains now of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
# Hold at the new flops' scan inputs, estimated at SS (the slow corner's
# libraries only are loaded here); sign-off judges FF
foreach flop $new_flops {
  set path [lindex [find_timing_paths -path_delay min -to [eco_sta_pin $flop SI] -group_path_count 1] 0]
  if {$path ne ""} {
    eco_log [format "%s: scan input hold %.2f ps at SS (estimated), from %s" [$flop getName] \
               [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
eco_slack_report "after sizing"
# Worst setup into each group of changed registers
set endpoint_groups [dict create]
foreach entry $reconnected {
  set inst [eco_inst [lindex $entry 0]]
  dict lappend endpoint_groups [lindex [split [$inst getName] .] 0] $inst
}
foreach flop $new_flops {
  dict lappend endpoint_groups "[lindex [split [$flop getName] .] 0] new flops" $flop
}
dict for {label insts} $endpoint_groups {
  set pins [lmap inst $insts {get_pins -quiet [string map {\\[ [ \\] ]} [$inst getName]]/D}]
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  eco_log [format "after sizing: into %-16s setup %s ps" $label \
             [expr {$path eq "" ? "none" : [format %.2f [get_property $path slack]]}]]
}
foreach flop $new_flops {
  eco_log "[$flop getName] is [[$flop getMaster] getName]"
}
report_checks -path_delay max -through $new_pins -format full_clock_expanded -fields {fanout cap slew} -digits 1

# Fillers back. The gaps are filled afresh, and a filler that lands
# exactly where one of the base stood takes that one's name again.
set known [dict create]
foreach entry $fillers {
  lassign $entry name master x y orient
  dict set known [list $master $x $y] $name
}
filler_placement -prefix ECO_Z0_FILL_ $::env(FILL_CELLS)
set restored 0
set added 0
foreach inst [$block getInsts] {
  if {![string match "ECO_Z0_FILL_*" [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set key [list [$master getName] {*}[$inst getLocation]]
  if {[dict exists $known $key]} {
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master [dict get $known $key]]
    $inst setOrient $orient
    $inst setLocation {*}[lrange $key 1 2]
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    incr added
  }
  eco_supply $inst
}
eco_log "fillers: $restored of [llength $fillers] kept in place, [expr {[llength $fillers] - $restored}] taken out, $added new"
check_placement -verbose

# ---------------------------------------------------------------------------
# Held wires over new cells
# ---------------------------------------------------------------------------
# A scan flop has pins and obstructions on M2. Where a new flop stands
# under a base net's M2 wire, that wire shorts it, and the held-wire
# session, in which the base net is special, judges no short between a
# special wire and a cell: in run eco_trim 17 LVS shorts, and 33 M2 shorts
# of the routing check, lay where held wires crossed new flops, and the
# rule check after the splice named the flops beside those wires. So each
# base net with a wire or via on a layer above M1 on which a new cell, or a
# base cell that grew in place, has pins or obstructions, within 0.1 um of
# that cell, is routed anew with the changed nets.
proc eco_upper_layers {master} {
  set layers [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          dict set layers [$layer getName] 1
        }
      }
    }
  }
  # Implant layers (LVTN and the like) stand among the obstructions
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      dict set layers [$layer getName] 1
    }
  }
  dict unset layers M1
  return [dict keys $layers]
}

set tech [ord::get_db_tech]
set halo [expr {[$block getDbUnitsPerMicron] / 10}]
set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
set covered [dict create]
set covering 0
set candidates $new_cells
dict for {name inst} $drivers {
  lappend candidates $inst
}
foreach inst $candidates {
  set layers [eco_upper_layers [$inst getMaster]]
  if {![llength $layers]} {
    continue
  }
  incr covering
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  for {set i [expr {[lindex $area 0] / $bucket}]} {$i <= [lindex $area 2] / $bucket} {incr i} {
    for {set j [expr {[lindex $area 1] / $bucket}]} {$j <= [lindex $area 3] / $bucket} {incr j} {
      dict lappend covered [list $i $j] [list $area $layers]
    }
  }
}
proc eco_touches {x1 y1 x2 y2 layer} {
  global covered bucket
  for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
    for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
      if {![dict exists $covered [list $i $j]]} {
        continue
      }
      foreach entry [dict get $covered [list $i $j]] {
        lassign $entry area layers
        lassign $area a1 b1 a2 b2
        if {$layer in $layers && $x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
          return 1
        }
      }
    }
  }
  return 0
}
set via_layers [dict create]
set over_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [eco_trial_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "V"} {
      lassign $shape kind name x y
      if {![dict exists $via_layers $name]} {
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        dict set via_layers $name [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
      set hit 0
      foreach layer [dict get $via_layers $name] {
        if {[eco_touches $x $y $x $y $layer]} {
          set hit 1
        }
      }
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      set hit [eco_touches $x1 $y1 $x2 $y2 $layer]
    }
    if {$hit} {
      lappend over_cells [$net getName]
      dict set changed [$net getName] 1
      break
    }
  }
}
eco_log "held wires over new cells: [llength $over_cells] base nets over $covering cells with pins or obstructions above M1, routed anew: [join [lrange $over_cells 0 19] {, }]"

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
set existing {}
foreach name [dict keys $changed] {
  if {[$block findNet $name] ne "NULL"} {
    lappend existing $name
  }
}
# Registers whose outputs the new cells read
set taps [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other getIoType] eq "OUTPUT" && [[$driver getMaster] isSequential] && ![dict exists $fresh [$driver getName]]} {
        dict set taps [$driver getName] 1
      }
    }
  }
}
set leaves_used [lsort -unique [lmap flop $new_flops {[[$flop findITerm CLK] getNet] getName}]]
foreach {name items} [list changed_nets.txt $existing new_cells.txt [lmap inst $new_cells {$inst getName}] \
                        removed_cells.txt [lmap item $removed {lindex $item 0}] removed_nets.txt $removed_nets \
                        leaves.txt $leaves_used \
                        reconnected.txt [lmap item $reconnected {lindex $item 0}] spliced.txt $spliced \
                        taps.txt [dict keys $taps]] {
  set file [open $eco_dir/$name w]
  puts $file [join $items "\n"]
  close $file
}
eco_log "[llength $existing] changed nets, [llength $new_cells] new cells, [llength $removed] removed"

# OpenROAD writes the slice's soft partial placement blockages as
# "+ SOFT + PARTIAL", which its own DEF reader refuses (DEFPARS-6543).
# They are written as partial only; the check stage marks them soft again.
write_def $eco_dir/patched_raw.def
exec sed -e {/^BLOCKAGES/,/^END BLOCKAGES/s/+ SOFT + PARTIAL/+ PARTIAL/} \
  $eco_dir/patched_raw.def > $eco_dir/patched.def
file delete $eco_dir/patched_raw.def
write_db $eco_dir/patched.odb
eco_log "wrote $eco_dir/patched.def and patched.odb"
