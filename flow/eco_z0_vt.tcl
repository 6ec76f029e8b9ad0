# ---------------------------------------------------------------------------
# eco_z0_vt.tcl : threshold-voltage swaps on the routed ECO, no wire moved
# ---------------------------------------------------------------------------
# The held-wire route leaves the ECO's timing as the edit stage's sizing
# and the router made it. In run eco_trim the cut register of lane 0
# missed setup by 26.66 ps at SS and one scan input hold by 1.49 ps at FF
# at sign-off, and no stage after the route could act on them. Every LVT
# cell of the kit has an SLVT twin of the same outline and pin shapes, so
# a swap between the two leaves every wire where it is. This stage reads
# 6_1_fill.odb, extracts it with the platform's RC rules, times it at SS
# and FF, and then:
#
#   setup: for each endpoint under ECO_VT_SETUP_MARGIN (ps) at SS, the LVT
#          cells of its worst paths, the launching registers included, go
#          to SLVT, the slowest of each path first;
#   hold:  for each endpoint under ECO_VT_HOLD_MARGIN (ps) at FF, the SLVT
#          cells of its worst paths go to LVT, the slowest first, and then
#          the capturing register goes to SLVT, whose clock pin and hold
#          time differ.
#
# A swap stands only where the endpoints under the margin of its own kind
# fall in number, or stay and their worst slack rises, while the other
# kind's count does not rise and its worst slack stays at or above the
# lower of its value before and the margin; otherwise the cell goes back.
# Clock gates, the tree's buffers and any cell that drives a clock pin are
# not touched, so the tree that [frozen] keeps stays as it is. The swaps
# are listed in ECO_Z0_DIR/vt_swaps.txt. The extraction rewrites the
# order of every net's wire in the session's database, and a GDS streamed
# from such a database lost M2 ends and via enclosures (run eco_tile: 19
# wires missing from the GDS and 36,227 V1.M2.EN.2 markers at sign-off).
# So the session writes no database: ECO_VT_PHASE=apply reads
# 6_1_fill.odb afresh in a session of its own, makes the listed swaps on
# it and writes it back, as the base's eco_swap.tcl does.

set odb $::env(RESULTS_DIR)/6_1_fill.odb
set eco_dir $::env(ECO_Z0_DIR)
set setup_margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN)] ? $::env(ECO_VT_SETUP_MARGIN) : 3}]
set hold_margin  [expr {[info exists ::env(ECO_VT_HOLD_MARGIN)]  ? $::env(ECO_VT_HOLD_MARGIN)  : 3}]
set max_tries    [expr {[info exists ::env(ECO_VT_MAX_TRIES)]    ? $::env(ECO_VT_MAX_TRIES)    : 60}]

proc vt_log {text} {
  puts "eco_z0_vt: $text"
}

if {[info exists ::env(ECO_VT_PHASE)] && $::env(ECO_VT_PHASE) eq "apply"} {
  read_db $odb
  set block [ord::get_db_block]
  set file [open $eco_dir/vt_swaps.txt]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split [string trim $line] " "] name old new kind
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      vt_log "FAIL $name is not a cell $old"
      exit 1
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    incr count
  }
  close $file
  write_db $odb
  vt_log "applied $count swaps to $odb"
  exit 0
}

define_corners ss ff
foreach {corner files} [list \
    ss [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    ff [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $odb
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extraction with the platform's rules; the cut layers take the via
# resistances of setRC.tcl (kohm), which the technology LEF leaves out
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $eco_dir/vt_extracted.spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

# Endpoints under a margin: {count worst ends}, setup at SS, hold at FF
proc vt_under {kind} {
  global setup_margin hold_margin
  if {$kind eq "setup"} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $setup_margin]
  } else {
    set ends [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $hold_margin]
  }
  set worst 1e9
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return [list [llength $ends] $worst $ends]
}

proc vt_state {} {
  return [list {*}[lrange [vt_under setup] 0 1] {*}[lrange [vt_under hold] 0 1]]
}

proc vt_format {count worst} {
  return [expr {$count ? [format "%d, worst %.2f ps" $count $worst] : "0"}]
}

# The twin of a cell in the other threshold voltage, or NULL
proc vt_twin {inst to} {
  set name [[$inst getMaster] getName]
  set pattern [expr {$to eq "SLVT" ? {_ASAP7_75t_L$} : {_ASAP7_75t_SL$}}]
  set suffix  [expr {$to eq "SLVT" ? "_ASAP7_75t_SL" : "_ASAP7_75t_L"}]
  if {![regsub $pattern $name $suffix twin]} {
    return NULL
  }
  return [$::db findMaster $twin]
}

# Cells of the clock network: clock gates, the tree's buffers, and any
# cell whose output reaches a clock pin of a register or a gate
proc vt_clock_cell {inst} {
  if {[string match "ICG*" [[$inst getMaster] getName]] || [string match "clkbuf_*" [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT" && [[$other getMTerm] getName] eq "CLK"} {
        return 1
      }
    }
  }
  return 0
}

# The database keeps brackets that are not bus indices escaped; the
# timer's names have them plain
proc vt_db_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc vt_inst_of {pin} {
  set name [get_full_name $pin]
  return [join [lrange [split $name /] 0 end-1] /]
}

# Cells of a path with their delays, slowest first: {inst delay}. The
# launching register counts with its clock-to-output delay, from the
# path's first point at its output.
proc vt_path_cells {path} {
  set cells {}
  set last_arrival ""
  set seen [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst_name [vt_inst_of $pin]
    if {$inst_name ne "" && [get_property $pin direction] eq "output" && ![dict exists $seen $inst_name]} {
      set inst [vt_db_inst $inst_name]
      if {$inst ne "NULL"} {
        dict set seen $inst_name 1
        lappend cells [list $inst [expr {$last_arrival eq "" ? $arrival : $arrival - $last_arrival}]]
      }
    }
    set last_arrival $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

array set tried {}
set swaps {}
proc vt_try {inst kind to} {
  global tried swaps hold_margin setup_margin
  set name [$inst getName]
  set twin [vt_twin $inst $to]
  if {[info exists tried($name)] || $twin eq "NULL"} {
    return 0
  }
  set tried($name) 1
  lassign [vt_state] s0 sw0 h0 hw0
  set old [$inst getMaster]
  $inst swapMaster $twin
  lassign [vt_state] s1 sw1 h1 hw1
  if {$kind eq "setup"} {
    set better   [expr {$s1 < $s0 || ($s1 == $s0 && $sw1 > $sw0)}]
    set harmless [expr {$h1 <= $h0 && $hw1 >= min($hw0, $hold_margin)}]
  } else {
    set better   [expr {$h1 < $h0 || ($h1 == $h0 && $hw1 > $hw0)}]
    set harmless [expr {$s1 <= $s0 && $sw1 >= min($sw0, $setup_margin)}]
  }
  set verdict [expr {$better && $harmless ? "kept" : "not kept"}]
  vt_log [format "%s %s %s to %s, %s: setup under %s ps %s; hold under %s ps %s" $kind $name \
            [$old getName] [$twin getName] $verdict $setup_margin [vt_format $s1 $sw1] $hold_margin [vt_format $h1 $hw1]]
  if {$better && $harmless} {
    lappend swaps [list $name [$old getName] [$twin getName] $kind]
    return 1
  }
  $inst swapMaster $old
  return 0
}

proc vt_slack_less {a b} {
  return [expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}]
}

lassign [vt_state] s0 sw0 h0 hw0
vt_log "before: setup under $setup_margin ps at SS [vt_format $s0 $sw0]; hold under $hold_margin ps at FF [vt_format $h0 $hw0]"

# Each round takes the worst endpoint that still has an untried cell on
# one of its ECO_VT_PATHS (8) worst paths, and tries those cells, path by
# path, the slowest of each path first
set paths_per_end [expr {[info exists ::env(ECO_VT_PATHS)] ? $::env(ECO_VT_PATHS) : 8}]
set attempts 0
foreach kind {setup hold} {
  while {$attempts < $max_tries} {
    lassign [vt_under $kind] count worst ends
    if {$count == 0} {
      break
    }
    # Path objects lapse at the next search: the endpoints are read first
    set end_pins [lmap end [lsort -command vt_slack_less $ends] {
      get_full_name [get_property [lindex [get_property $end points] end] pin]
    }]
    set candidates {}
    foreach end_pin $end_pins {
      set choices {}
      set pin [get_pins $end_pin]
      set paths [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
                   -corner [expr {$kind eq "setup" ? "ss" : "ff"}] -to $pin -group_path_count $paths_per_end \
                   -endpoint_path_count $paths_per_end -unique_paths_to_endpoint]
      foreach path $paths {
        foreach entry [vt_path_cells $path] {
          lappend choices [list [lindex $entry 0] [expr {$kind eq "setup" ? "SLVT" : "LVT"}]]
        }
      }
      if {$kind eq "hold" && [vt_db_inst [vt_inst_of $pin]] ne "NULL"} {
        lappend choices [list [vt_db_inst [vt_inst_of $pin]] SLVT]
      }
      foreach choice $choices {
        lassign $choice inst to
        if {![info exists tried([$inst getName])] && ![vt_clock_cell $inst] && [vt_twin $inst $to] ne "NULL"
            && $choice ni $candidates} {
          lappend candidates $choice
        }
      }
      if {[llength $candidates]} {
        break
      }
    }
    if {![llength $candidates]} {
      vt_log "$kind: no untried cell left on the paths under the margin"
      break
    }
    foreach choice $candidates {
      lassign $choice inst to
      incr attempts
      vt_try $inst $kind $to
    }
  }
}

lassign [vt_state] s1 sw1 h1 hw1
vt_log "after [llength $swaps] swaps in $attempts tries: setup under $setup_margin ps at SS [vt_format $s1 $sw1];\
        hold under $hold_margin ps at FF [vt_format $h1 $hw1]"
set file [open $eco_dir/vt_swaps.txt w]
foreach swap $swaps {
  puts $file [join $swap " "]
}
close $file
file delete $spef
vt_log "wrote $eco_dir/vt_swaps.txt"
