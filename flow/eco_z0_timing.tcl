# ---------------------------------------------------------------------------
# eco_z0_timing.tcl : read-stage slack and free sites, one corner
# ---------------------------------------------------------------------------

set eco_dir $::env(ECO_Z0_DIR)
set label   $::env(ECO_Z0_LABEL)
set corner  $::env(ECO_Z0_CORNER)

proc eco_log {text} {
  puts "eco_z0: $text"
}

proc eco_fail {text} {
  puts "eco_z0: FAIL $text"
  exit 1
}

proc eco_read_list {file_name} {
  if {![file exists $file_name]} {
    eco_fail "no list $file_name"
  }
  set file [open $file_name]
  set names [lsearch -all -inline -not [split [read $file] "\n"] ""]
  close $file
  return $names
}

# One corner a session: with several loaded, generated clocks mix them
switch -- $corner {
  ss { set files $::env(WC_NLDM_LIB_FILES); set check max; set kind setup }
  ff { set files $::env(BC_NLDM_LIB_FILES); set check min; set kind hold }
  default { eco_fail "corner $corner is neither ss nor ff" }
}
foreach file [concat $files $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(ECO_Z0_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The flow's view, as in eco.tcl: scan_en free
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# ECO_Z0_SPEF names an extraction to read (the base's sign-off SPEF of this
# corner). Without it the database is extracted once with the platform's
# rules and via resistances, as eco.tcl does, and the other corner's
# session reads that SPEF.
if {[info exists ::env(ECO_Z0_SPEF)] && $::env(ECO_Z0_SPEF) ne ""} {
  set spef $::env(ECO_Z0_SPEF)
} else {
  set spef $eco_dir/$label.spef
  if {![file exists $spef]} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set vias 0
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
        incr vias
      }
    }
    close $file
    if {$vias == 0} {
      eco_fail "setRC.tcl gives no via resistance"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef.partial
    file rename -force $spef.partial $spef
    eco_log "$label: extracted to $spef"
  }
}
if {![file exists $spef]} {
  eco_fail "no parasitics $spef"
}
read_spef $spef

# ---------------------------------------------------------------------------
# Groups of endpoints
# ---------------------------------------------------------------------------
proc eco_sta_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc eco_worst {arguments} {
  set paths [find_timing_paths -path_delay $::check -group_path_count 1 {*}$arguments]
  if {![llength $paths]} {
    return [list none "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
}

# The read registers that the cut reads, the registers of each lane whose
# next state the ECO changes (the reconnected ones and the new ones that
# this database has), the window flops and the registers on their leaves
set taps [lmap name [eco_read_list $eco_dir/taps.txt] {eco_sta_name $name}]
set changed_registers [lmap name [eco_read_list $eco_dir/reconnected.txt] {eco_sta_name $name}]
foreach name [eco_read_list $eco_dir/new_cells.txt] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend changed_registers [eco_sta_name $name]
  }
}
set valid [dict create]
set groups [dict create]
foreach lane {u_lane0 u_lane1} {
  set lane_taps [lsearch -all -inline $taps "$lane.*"]
  set lane_registers [lsearch -all -inline $changed_registers "$lane.*"]
  if {![llength $lane_registers] || ![llength $lane_taps]} {
    eco_fail "$lane: no changed register or no read registers"
  }
  dict set valid $lane $lane_registers
  dict set groups "$lane into changed registers" [list -to [lmap name $lane_registers {get_pins $name/D}]]
  dict set groups "$lane from read registers" [list -from [get_cells $lane_taps]]
  dict set groups "$lane from z0 registers" [list -from [get_cells [lsearch -all -inline $lane_taps "*.z0_pipe*"]]]
}
set cfg_taps [lsearch -all -inline $taps "u_cfg.*"]
if {[llength $cfg_taps]} {
  dict set groups "u_cfg from read registers" [list -from [get_cells $cfg_taps]]
}
set reconnected [lsearch -all -inline [lmap name [eco_read_list $eco_dir/reconnected.txt] {eco_sta_name $name}] "u_cfg.*"]
dict set groups "u_cfg into readback bytes" [list -to [lmap name $reconnected {get_pins $name/D}]]
set new_flops [dict create]
foreach name [eco_read_list $eco_dir/new_cells.txt] {
  dict set new_flops $name 1
}
set leaf_cells {}
foreach name [eco_read_list $eco_dir/leaves.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "clock leaf $name is not in the database"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![dict exists $new_flops [[$iterm getInst] getName]]} {
      lappend leaf_cells [eco_sta_name [[$iterm getInst] getName]]
    }
  }
}
dict set groups "new flop leaves, from" [list -from [get_cells $leaf_cells]]
dict set groups "new flop leaves, into" [list -to [get_cells $leaf_cells]]
set window [get_cells -quiet "u_cfg.z0_window*"]
if {[llength $window]} {
  dict set groups "window flops, from" [list -from $window]
  dict set groups "window flops, into" [list -to $window]
}

eco_log [format "%s %s: worst %s %.2f ps, TNS %.2f ps, %d endpoints miss" $label [string toupper $corner] $kind \
           [sta::time_sta_ui [sta::worst_slack_cmd $check]] [sta::time_sta_ui [sta::total_negative_slack_cmd $check]] \
           [sta::endpoint_violation_count $check]]
dict for {group arguments} $groups {
  lassign [eco_worst $arguments] slack start end
  eco_log [format "%s %s: %-28s worst %s %s ps (%s to %s)" $label [string toupper $corner] $group $kind $slack $start $end]
}

# ---------------------------------------------------------------------------
# Free sites beside each read stage
# ---------------------------------------------------------------------------
# Sites of the rows within 15 um of a read register or of a changed
# register of the lane, and the share of them that no cell other than a filler
# or decap covers.
if {$corner eq "ss"} {
  set reach 15000
  foreach lane {u_lane0 u_lane1} {
    set spans [dict create]
    set members [dict create]
    foreach name [lsearch -all -inline $taps "$lane.*"] {
      dict set members $name 1
    }
    foreach inst [$block getInsts] {
      set name [eco_sta_name [$inst getName]]
      if {![dict exists $members $name] && $name ni [dict get $valid $lane]} {
        continue
      }
      set box [$inst getBBox]
      foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMax] < [$box yMin] - $reach || [$rbox yMin] > [$box yMax] + $reach} {
          continue
        }
        set x1 [expr {max([$rbox xMin], [$box xMin] - $reach)}]
        set x2 [expr {min([$rbox xMax], [$box xMax] + $reach)}]
        if {$x1 < $x2} {
          dict lappend spans [$rbox yMin] [list $x1 $x2]
        }
      }
    }
    set merged [dict create]
    set area 0
    dict for {y items} $spans {
      set list {}
      foreach span [lsort -integer -index 0 $items] {
        lassign $span a b
        if {[llength $list] && $a <= [lindex $list end 1]} {
          lset list end 1 [expr {max([lindex $list end 1], $b)}]
        } else {
          lappend list [list $a $b]
        }
      }
      dict set merged $y $list
      foreach span $list {
        incr area [expr {[lindex $span 1] - [lindex $span 0]}]
      }
    }
    set used 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller] || [string match "DECAP*" [$master getName]] || [$master isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {![dict exists $merged [$box yMin]]} {
        continue
      }
      foreach span [dict get $merged [$box yMin]] {
        lassign $span a b
        set overlap [expr {min($b, [$box xMax]) - max($a, [$box xMin])}]
        if {$overlap > 0} {
          incr used $overlap
        }
      }
    }
    eco_log [format "%s: %s: %.1f um2 of rows within 15 um of the read stage, %.1f%% free" $label $lane \
               [expr {$area * 0.27 / 1000.0}] [expr {100.0 * ($area - $used) / $area}]]
  }
}
