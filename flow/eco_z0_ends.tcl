# ---------------------------------------------------------------------------
# eco_z0_ends.tcl : line-end extensions for the corner spacings of the
# route rounds (flow/route_rounds.sh: the base's hold route and the late
# change's route)
# ---------------------------------------------------------------------------
# The held-wire session's router judges no corner spacing against held
# wires, so the rule check after the splice (eco_drc.tcl) finds corner
# spacings between a routed net and a held one: two line ends on adjacent
# tracks whose ends lie less than 8.7 nm apart along the track, so that
# their corners are nearer than the rule's 20 nm (18 nm across the tracks).
# This stage reads the spliced database (eco_z0.odb) and the check's
# report, and for each such marker lengthens the routed net's shape at
# that end, on its own track and at its own width, until its end lies
# 10 nm past the held shape's end (or less, below): the ends then run side
# by side (spacing 18 nm, legal). Held nets are not touched. The extensions are
# written to ends.txt as DEF patch rectangles (net, layer, point and
# offsets in database units), which eco/def_patches.py adds to the spliced
# DEF; the check and the rule check then run again on the result.
#
# A marker that does not have this form (the box longer along the track
# than across it, or no end of the routed net's shapes in it) is counted
# and left for the rule check.

source [file join [file dirname [file normalize [info script]]] eco_trial_wires.tcl]

set trial_dir $::env(ECO_TRIAL_DIR)
set report    [expr {[info exists ::env(ECO_ENDS_REPORT)] ? $::env(ECO_ENDS_REPORT) : "$trial_dir/check_drc.rpt"}]
set output    $trial_dir/ends.txt
file delete -force $output

read_db $trial_dir/eco_z0.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set routed [dict create]
foreach list {changed_nets.txt released_nets.txt} {
  if {[file exists $trial_dir/$list]} {
    foreach name [eco_trial_read_list $trial_dir/$list] {
      dict set routed $name 1
    }
  }
}

# Markers of the report, in the form that eco_drc.tcl writes
if {![file exists $report]} {
  eco_trial_fail "no report $report"
}
set markers {}
set file [open $report]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    lappend markers [list [string trim $type] {} {}]
  } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
    lset markers end 1 $sources
  } elseif {[regexp {^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)$} \
               $line -> x1 y1 x2 y2 layer]} {
    lset markers end 2 [list $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                                    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  } else {
    eco_trial_fail "$report:$number: unparsed line: $line"
  }
}
close $file

# Shapes of other nets near the markers, read once on first use: for each
# marker layer, the rectangles (wires, patches and via pads) of every net
# that lie within 0.2 um of a corner spacing's box, each {x1 y1 x2 y2 net}.
set eco_ends_near ""

proc eco_ends_read_near {markers} {
  global eco_ends_near
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set margin [expr {round(0.2 * $dbu)}]
  set cell   $dbu
  # Cells of 1 um that the grown marker boxes touch, by layer
  set cells [dict create]
  foreach marker $markers {
    lassign $marker type sources box
    if {$type ne "Corner Spacing" || $box eq ""} {
      continue
    }
    lassign $box layer a1 b1 a2 b2
    for {set i [expr {($a1 - $margin) / $cell}]} {$i <= ($a2 + $margin) / $cell} {incr i} {
      for {set j [expr {($b1 - $margin) / $cell}]} {$j <= ($b2 + $margin) / $cell} {incr j} {
        dict set cells [list $layer $i $j] 1
      }
    }
  }
  set eco_ends_near [dict create]
  set kept 0
  foreach net [$block getNets] {
    set rects {}
    if {[$net getWire] ne "NULL"} {
      set rects [eco_trial_rects [eco_trial_shapes [$net getWire]]]
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          lappend rects [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      set near 0
      for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell && !$near} {incr i} {
        for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell} {incr j} {
          if {[dict exists $cells [list $layer $i $j]]} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        dict lappend eco_ends_near $layer [list $x1 $y1 $x2 $y2 [$net getName]]
        incr kept
      }
    }
  }
  eco_trial_log "ends: $kept shapes of all nets near the corner spacings read"
}

# The end that an extension makes. The step's own end lies 10 nm past the
# held shape's end; where another net's shape on the same track would then
# stand within 32 nm of the new end (the layer's end-of-line spacing, 31 nm
# end to end), a shorter overlap is taken, down to 1 nm (ends that overlap
# by 1 nm run side by side and meet the spacing rule, as the full check
# judged six such pairs on run eco_ends' database), and where none is free
# the marker is left. On run eco_ends the 10 nm extension of _066779_ on M2
# came within 26 nm of net25044's line end, and five rounds repeated it
# (runs/eco_z0.rst section 17).
# A variant of this step may define eco_ends_choose before it sources this
# file: it gets the routed net, the layer, the shape's rectangle, the end's
# side (low or high), the old end and the end that the 10 nm rule gives,
# all in database units, and returns the end to make; the old end leaves
# the marker.
if {[info procs eco_ends_choose] eq ""} {
  proc eco_ends_choose {net layer rect side end new} {
    global eco_ends_near markers
    set tech [ord::get_db_tech]
    set dbu  [$tech getDbUnitsPerMicron]
    if {$eco_ends_near eq ""} {
      eco_ends_read_near $markers
    }
    set along  [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? 0 : 1}]
    set across [expr {1 - $along}]
    set side_gap [expr {round(0.0125 * $dbu)}]
    set eol      [expr {round(0.032 * $dbu)}]
    set reach    [expr {round(0.010 * $dbu)}]
    set c1 [expr {[lindex $rect $across] - $side_gap}]
    set c2 [expr {[lindex $rect [expr {$across + 2}]] + $side_gap}]
    set others {}
    if {[dict exists $eco_ends_near $layer]} {
      foreach shape [dict get $eco_ends_near $layer] {
        if {[lindex $shape 4] eq $net} {
          continue
        }
        set s1 [lindex $shape $across]
        set s2 [lindex $shape [expr {$across + 2}]]
        if {$s2 > $c1 && $s1 < $c2} {
          lappend others [list [lindex $shape $along] [lindex $shape [expr {$along + 2}]] [lindex $shape 4]]
        }
      }
    }
    set peer [expr {$side eq "low" ? $new + $reach : $new - $reach}]
    for {set overlap $reach} {$overlap >= 1} {incr overlap -1} {
      set candidate [expr {$side eq "low" ? $peer - $overlap : $peer + $overlap}]
      if {($side eq "low" && $candidate >= $end) || ($side eq "high" && $candidate <= $end)} {
        break
      }
      set blocked ""
      foreach other $others {
        lassign $other lo hi name
        if {$side eq "low" && $hi > $candidate - $eol && $lo < $end} {
          set blocked $name
          break
        }
        if {$side eq "high" && $lo < $candidate + $eol && $hi > $end} {
          set blocked $name
          break
        }
      }
      if {$blocked eq ""} {
        if {$overlap < $reach} {
          eco_trial_log "ends: $net on $layer: overlap $overlap nm, since a longer one comes within 32 nm of another net's shape"
        }
        return $candidate
      }
    }
    eco_trial_log "ends: $net on $layer: every extension comes within 32 nm of $blocked"
    return $end
  }
}

proc eco_ends_touch {rect box} {
  lassign $rect x1 y1 x2 y2
  lassign $box a1 b1 a2 b2
  return [expr {$x2 >= $a1 - 1 && $x1 <= $a2 + 1 && $y2 >= $b1 - 1 && $y1 <= $b2 + 1}]
}

set file [open $output w]
set extended 0
set other 0
set skipped 0
set nets [dict create]
foreach marker $markers {
  lassign $marker type sources box
  if {$type ne "Corner Spacing"} {
    incr other
    continue
  }
  # The sources are split on blanks, not read as a Tcl list, which would
  # drop the backslashes that the database's names hold
  set names {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[string match "net:*" $source]} {
      lappend names [string range $source 4 end]
    }
  }
  set ours {}
  set theirs {}
  foreach name $names {
    if {[dict exists $routed $name]} {
      lappend ours $name
    } else {
      lappend theirs $name
    }
  }
  if {[llength $ours] == 0 || [llength $names] != 2} {
    incr skipped
    continue
  }
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      eco_trial_fail "$report names net $name, which the database does not hold"
    }
  }
  # The routed net is lengthened; where both are routed, the first
  set mine [lindex $ours 0]
  set peer [lindex $names [expr {[lindex $names 0] eq $mine ? 1 : 0}]]
  lassign $box layer a1 b1 a2 b2
  set tech_layer [$tech findLayer $layer]
  # Along the track: x on a horizontal layer, y on a vertical one
  set along [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? 0 : 1}]
  set across [expr {1 - $along}]
  set span_along  [expr {$along == 0 ? $a2 - $a1 : $b2 - $b1}]
  set span_across [expr {$along == 0 ? $b2 - $b1 : $a2 - $a1}]
  if {$span_along >= $span_across} {
    incr skipped
    eco_trial_log "ends: $mine and $peer on $layer at [expr {$a1 / double($dbu)}] [expr {$b1 / double($dbu)}]: box not across the tracks, left"
    continue
  }
  set lo [expr {$along == 0 ? $a1 : $b1}]
  set hi [expr {$along == 0 ? $a2 : $b2}]
  # The held shape's end in the box
  set peer_end ""
  foreach rect [eco_trial_net_rects [$block findNet $peer] $layer] {
    if {![eco_ends_touch $rect [list $a1 $b1 $a2 $b2]]} {
      continue
    }
    foreach end [list [lindex $rect $along] [lindex $rect [expr {$along + 2}]]] {
      if {$end >= $lo - 1 && $end <= $hi + 1} {
        set peer_end $end
      }
    }
  }
  # The routed shape's end in the box, and which way it points
  set best ""
  foreach rect [eco_trial_net_rects [$block findNet $mine] $layer] {
    if {![eco_ends_touch $rect [list $a1 $b1 $a2 $b2]]} {
      continue
    }
    set low  [lindex $rect $along]
    set high [lindex $rect [expr {$along + 2}]]
    if {$low >= $lo - 1 && $low <= $hi + 1} {
      if {$best eq "" || ([lindex $best 0] eq "low" && $low < [lindex $best 1])} {
        set best [list low $low $rect]
      }
    }
    if {$high >= $lo - 1 && $high <= $hi + 1} {
      if {$best eq "" || ([lindex $best 0] eq "high" && $high > [lindex $best 1])} {
        set best [list high $high $rect]
      }
    }
  }
  if {$best eq "" || $peer_end eq ""} {
    incr skipped
    eco_trial_log "ends: $mine and $peer on $layer at [expr {$a1 / double($dbu)}] [expr {$b1 / double($dbu)}]: no line end in the box, left"
    continue
  }
  lassign $best side end rect
  set reach [expr {round(0.010 * $dbu)}]
  if {$side eq "low"} {
    set new [expr {min($end, $peer_end - $reach)}]
  } else {
    set new [expr {max($end, $peer_end + $reach)}]
  }
  if {$new == $end} {
    incr skipped
    continue
  }
  set new [eco_ends_choose $mine $layer $rect $side $end $new]
  if {$new == $end} {
    incr skipped
    eco_trial_log "ends: $mine on $layer at [expr {$end / double($dbu)}]: extension refused, left"
    continue
  }
  # Point at the old end, in the middle of the shape's width
  set c1 [lindex $rect $across]
  set c2 [lindex $rect [expr {$across + 2}]]
  set mid [expr {($c1 + $c2) / 2}]
  set d1 [expr {$c1 - $mid}]
  set d2 [expr {$c2 - $mid}]
  set a [expr {min($new, $end) - $end}]
  set b [expr {max($new, $end) - $end}]
  if {$along == 0} {
    puts $file [list $mine $layer $end $mid $a $d1 $b $d2]
  } else {
    puts $file [list $mine $layer $mid $end $d1 $a $d2 $b]
  }
  dict set nets $mine 1
  incr extended
}
close $file
eco_trial_log "ends: [llength $markers] markers; $extended corner spacings mended by extending [dict size $nets] routed nets, $skipped left, $other of other kinds"
