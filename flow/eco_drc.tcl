# ---------------------------------------------------------------------------
# eco_drc.tcl : the router's rule check around routed nets, after a splice
# ---------------------------------------------------------------------------
# The held-wire route (eco_trial_route.tcl) makes every held net special
# in its scratch session. Its router keeps metal spacing to those wires but
# judges no corner-to-corner spacing (M2 and M3, 20 nm) against them: run
# tree's hold route ended with 0 markers, and sign-off then found 15 corner
# spacings, each between a routed and a held net (runs/signoff_tree.rst
# section 7). This file runs the router's own checker (drt::check_drc) on
# the spliced database, where every net is a normal one, in boxes around
# the nets that the stage routed, and writes its markers in the format of
# detailed_route -output_drc, so that eco/route_spots.py can take the
# nets that they name into the next round.
#
# The checker splits a box into worker tiles of 7 global-route cells
# (3.99 um) and clips shapes at their edges, which gives markers on a tile
# edge that belong to no real shape pair (a run over a 60 um box found 128
# markers, most of them on tile edges, where sign-off found 3). A marker
# between two nets that a tile edge crosses, and a marker of one net within
# 20 nm of a tile edge, are left out and counted in the log; a real marker
# there is lost that way, and sign-off's own check then finds it.
# Corner spacings are the exception: the router of the held-wire session
# does not judge them against held wires, and on run eco_ends one on M3 at
# 169.335 87.780 um lay on a tile edge, the rounds never saw it, and
# sign-off's routing check and deck both found it (runs/eco_z0.rst section
# 17). A corner spacing between two nets on an edge is kept where the
# database's own shapes of both nets (wires, patches and via pads on the
# marker's layer, not clipped) have a convex corner in the marker's box: a
# corner of a rectangle with no other rectangle of the same net covering
# the points just outside it. A clipped shape's false line end has none.

proc eco_drc_box {shapes} {
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach shape $shapes {
    if {[lindex $shape 0] eq "V"} {
      lassign $shape kind name x y
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
    } else {
      lassign $shape kind name a b c d
      set x1 [expr {min($x1, $a)}]
      set y1 [expr {min($y1, $b)}]
      set x2 [expr {max($x2, $c)}]
      set y2 [expr {max($y2, $d)}]
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

# Boxes around the named nets' wires, grown by grow (DBU) and merged where
# they overlap and the union stays under max_area (DBU^2)
proc eco_drc_boxes {block names grow max_area} {
  set die [$block getDieArea]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [eco_drc_box [eco_trial_shapes [$net getWire]]] x1 y1 x2 y2
    lappend boxes [list [expr {max([$die xMin], $x1 - $grow)}] [expr {max([$die yMin], $y1 - $grow)}] \
                        [expr {min([$die xMax], $x2 + $grow)}] [expr {min([$die yMax], $y2 + $grow)}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      set placed 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] a1 b1 a2 b2
        lassign $box x1 y1 x2 y2
        if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
          set u [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
          lassign $u u1 v1 u2 v2
          if {double($u2 - $u1) * ($v2 - $v1) <= $max_area} {
            lset result $i $u
            set placed 1
            set merged 1
            break
          }
        }
      }
      if {!$placed} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# Markers of a check_drc report: {type sources layer x1 y1 x2 y2 text}
proc eco_drc_read {file_name} {
  set markers {}
  if {![file exists $file_name]} {
    eco_trial_fail "check_drc wrote no report $file_name"
  }
  set file [open $file_name]
  set current {}
  set text {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set current [list $type {}]
      set text [list $line]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      lset current 1 [string trim $sources]
      lappend text $line
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend text $line
      lappend markers [list {*}$current $layer $x1 $y1 $x2 $y2 [join $text "\n"]]
      set current {}
    } else {
      close $file
      eco_trial_fail "unparsed line in $file_name: $line"
    }
  }
  close $file
  if {[llength $current]} {
    eco_trial_fail "$file_name ends inside a marker"
  }
  return $markers
}

# 1 where a tile edge (multiple of the tile size from the origin of the
# global-route grid, um) lies within the marker's box widened by window
# (um)
proc eco_drc_on_edge {low high tile window} {
  set first [expr {ceil(($low - $window) / $tile)}]
  return [expr {$first * $tile <= $high + $window}]
}

proc eco_drc_covered {rects x y} {
  foreach rect $rects {
    lassign $rect a1 b1 a2 b2
    if {$x >= $a1 && $x <= $a2 && $y >= $b1 && $y <= $b2} {
      return 1
    }
  }
  return 0
}

# Convex corners of the rectangles in the box (1 unit of tolerance), each
# {x y sx sy} with (sx, sy) the outward direction
proc eco_drc_corners_in {rects box} {
  lassign $box c1 d1 c2 d2
  set corners {}
  foreach rect $rects {
    lassign $rect a1 b1 a2 b2
    foreach {x sx} [list $a1 -1 $a2 1] {
      foreach {y sy} [list $b1 -1 $b2 1] {
        if {$x < $c1 - 1 || $x > $c2 + 1 || $y < $d1 - 1 || $y > $d2 + 1} {
          continue
        }
        if {![eco_drc_covered $rects [expr {$x + $sx}] [expr {$y - $sy}]] &&
            ![eco_drc_covered $rects [expr {$x - $sx}] [expr {$y + $sy}]] &&
            ![eco_drc_covered $rects [expr {$x + $sx}] [expr {$y + $sy}]]} {
          lappend corners [list $x $y $sx $sy]
        }
      }
    }
  }
  return $corners
}

# 1 where one of the first net's convex corners and one of the second's
# face each other: outward directions opposite, the second corner on the
# first's outward side along both axes, apart along at least one. Corners
# level along one axis (the two shapes touch there, run length 0) face each
# other too: on run clean3_hold's database sign-off's routing check found a
# corner spacing between two M3 ends whose y extents met at 108.173 um,
# 18 nm apart in x, which a strict test left out (runs/clean3.rst section
# 3). Corners whose shapes overlap along one axis, by as little as 1 nm,
# run side by side and are judged by the spacing rule, which the full
# check does: on run eco_ends' database six such markers on tile edges were
# named by this check and by neither of sign-off's checks.
proc eco_drc_facing {firsts seconds} {
  foreach first $firsts {
    lassign $first x y sx sy
    foreach second $seconds {
      lassign $second u v su sv
      if {$su != -$sx || $sv != -$sy} {
        continue
      }
      set dx [expr {($u - $x) * $sx}]
      set dy [expr {($v - $y) * $sy}]
      if {$dx >= 0 && $dy >= 0 && $dx + $dy > 0} {
        return 1
      }
    }
  }
  return 0
}

# 1 where a corner spacing marker (box in um) between two nets has a
# convex corner of each net's own shapes in its box, the two facing each
# other (eco_drc_facing)
proc eco_drc_real_corner {block sources layer x1 y1 x2 y2} {
  set names {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[string match "net:*" $source]} {
      lappend names [string range $source 4 end]
    }
  }
  if {[llength $names] != 2} {
    return 0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  set found {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      eco_trial_fail "check_drc names net $name, which the database does not hold"
    }
    lappend found [eco_drc_corners_in [eco_trial_net_rects $net $layer] $box]
  }
  return [eco_drc_facing [lindex $found 0] [lindex $found 1]]
}

# Check around the named nets; writes the kept markers to report and
# returns {kept edge}
proc eco_drc_check {block names report scratch} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
  if {$gcell <= 0} {
    eco_trial_fail "no global-route grid to find the checker's tiles"
  }
  set tile [expr {7.0 * $gcell / $dbu}]
  set boxes [eco_drc_boxes $block $names [expr {2 * $dbu}] [expr {double(30 * $dbu) * 30 * $dbu}]]
  eco_trial_log "check_drc: [llength $names] nets in [llength $boxes] boxes, tiles of $tile um"
  set seen [dict create]
  set kept {}
  set edge 0
  set corners 0
  set index 0
  foreach box $boxes {
    incr index
    file delete -force $scratch
    drt::check_drc -box $box -output_file $scratch
    foreach marker [eco_drc_read $scratch] {
      lassign $marker type sources layer x1 y1 x2 y2 text
      if {[dict exists $seen $text]} {
        continue
      }
      dict set seen $text 1
      # A clipped shape gives markers of one net up to 20 nm beside the
      # edge; a marker between two nets counts unless the edge crosses it
      set window [expr {[llength $sources] > 1 ? 0.005 : 0.02}]
      if {[eco_drc_on_edge $x1 $x2 $tile $window] || [eco_drc_on_edge $y1 $y2 $tile $window]} {
        if {$type eq "Corner Spacing" && [eco_drc_real_corner $block $sources $layer $x1 $y1 $x2 $y2]} {
          incr corners
          eco_trial_log "check_drc: kept on a tile edge: Corner Spacing $sources on $layer at $x1 $y1"
        } else {
          incr edge
          continue
        }
      }
      lappend kept $text
    }
  }
  file delete -force $scratch
  set file [open $report w]
  foreach text $kept {
    puts $file $text
  }
  close $file
  eco_trial_log "check_drc: $corners corner spacings on tile edges kept, where both nets' shapes have a corner in the box"
  eco_trial_log "check_drc: [llength $kept] markers after the filter, $edge on tile edges left out"
  return [list [llength $kept] $edge]
}
