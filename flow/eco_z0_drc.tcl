# ---------------------------------------------------------------------------
# eco_z0_drc.tcl : the router's rule check around the ECO's routed nets
# ---------------------------------------------------------------------------
# The check after a splice (eco_drc.tcl) takes one box around each routed
# net's wires. That serves the hold route's short nets; on the ECO the
# window nets run from the configuration block to both lanes, a box around
# one of them covers a fifth of the die, and the check session passed 35 GB
# before its first box ended (runs/eco_z0.rst section 14). This session
# reads the database that eco_z0_check.tcl wrote (ECO_DRC_CHECK=0 there),
# and checks only the checker's own tiles that a routed shape touches:
# those tiles are gathered in blocks of ECO_DRC_BLOCK x ECO_DRC_BLOCK tiles
# (8, 32 um), and each block's occupied tiles make one box. The boxes lie
# on tile edges, where eco_drc.tcl's filter already drops clipped shapes
# (and keeps the corner spacings there that the database's shapes show).
# Its markers go to check_drc.rpt for eco/route_spots.py --check, as
# those of eco_drc.tcl.

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir eco_trial_wires.tcl]
source [file join $flow_dir eco_drc.tcl]

set trial_dir $::env(ECO_TRIAL_DIR)
read_db $trial_dir/eco_z0.odb
set block [ord::get_db_block]

set changed [dict create]
foreach name [eco_trial_read_list $trial_dir/changed_nets.txt] {
  dict set changed $name 1
}
if {[file exists $trial_dir/released_nets.txt]} {
  foreach name [eco_trial_read_list $trial_dir/released_nets.txt] {
    dict set changed $name 1
  }
}

set eco_z0_drc_block 8
if {[info exists ::env(ECO_DRC_BLOCK)] && $::env(ECO_DRC_BLOCK) ne ""} {
  set eco_z0_drc_block $::env(ECO_DRC_BLOCK)
}

# In place of eco_drc.tcl's boxes around whole nets: the tiles that the
# named nets' shapes touch, with 0.1 um around each shape (five times the
# corner spacing), one box per block of tiles. grow and max_area are not
# used: a box is at most one block.
proc eco_drc_boxes {block names grow max_area} {
  global eco_z0_drc_block
  set grow [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 10}]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set tile [expr {7 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
  set tiles [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [eco_trial_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "V"} {
        lassign $shape kind via x y
        set x1 $x
        set y1 $y
        set x2 $x
        set y2 $y
      } else {
        lassign $shape kind layer x1 y1 x2 y2
      }
      for {set i [expr {max(0, ($x1 - $grow) / $tile)}]} {$i <= ($x2 + $grow) / $tile} {incr i} {
        for {set j [expr {max(0, ($y1 - $grow) / $tile)}]} {$j <= ($y2 + $grow) / $tile} {incr j} {
          dict set tiles [list $i $j] 1
        }
      }
    }
  }
  set blocks [dict create]
  foreach key [dict keys $tiles] {
    lassign $key i j
    set id [list [expr {$i / $eco_z0_drc_block}] [expr {$j / $eco_z0_drc_block}]]
    if {[dict exists $blocks $id]} {
      lassign [dict get $blocks $id] a1 b1 a2 b2
      dict set blocks $id [list [expr {min($a1, $i)}] [expr {min($b1, $j)}] [expr {max($a2, $i)}] [expr {max($b2, $j)}]]
    } else {
      dict set blocks $id [list $i $j $i $j]
    }
  }
  set boxes {}
  dict for {id range} $blocks {
    lassign $range a1 b1 a2 b2
    lappend boxes [list [expr {max([$die xMin], $a1 * $tile)}] [expr {max([$die yMin], $b1 * $tile)}] \
                        [expr {min([$die xMax], ($a2 + 1) * $tile)}] [expr {min([$die yMax], ($b2 + 1) * $tile)}]]
  }
  eco_trial_log "check_drc: [dict size $tiles] tiles touched in [llength $boxes] blocks of $eco_z0_drc_block x $eco_z0_drc_block tiles"
  return $boxes
}

eco_drc_check $block [dict keys $changed] $trial_dir/check_drc.rpt $trial_dir/check_drc_box.rpt
