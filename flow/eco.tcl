# ---------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database, first half (placement)
# ---------------------------------------------------------------------------
# The flow repairs on global-route estimates; after extraction a few
# endpoints miss by some picoseconds, and two register clock pins behind
# the table staging gate exceed the clock slew limit at TT
# (runs/signoff_base.rst). This stage reads 5_route.odb, extracts it with
# the platform's RC rules, times it at SS, TT and FF in one session with
# the extracted parasitics, and then:
#
#   1. repairs slew and capacitance with a margin (ECO_DESIGN_MARGIN, %),
#      since the full route again lengthens some long nets;
#   2. splits each clock leaf net whose far register clock pins exceed the
#      slew target at TT: a copy of the leaf's buffer, on the same parent
#      net and so on the same tree level, drives them from beside them;
#   3. repairs setup and hold with margins (ECO_SETUP_MARGIN,
#      ECO_HOLD_MARGIN, ps);
#   4. legalises only the new and resized cells, the rest held in place;
#   5. takes the wires off every net whose pins changed or moved and
#      routes them globally again.
#
# Before any of these, the stage swaps cells between their LVT and SLVT twins,
# which have the same outline and pin shapes, so that no wire changes:
# cells on the data path for setup, and the capturing register's clock
# buffer or the register itself for hold (section "Threshold-voltage
# swaps" below). Where the swaps leave no setup, hold, slew or capacitance
# miss at any corner and no register clock pin above the slew target, the
# stage lists the swaps, eco_swap.tcl makes them on the routed database
# read afresh and writes it as 5_4_eco.odb, and eco_route.tcl keeps the
# wires. Steps 1 to 5 run only where misses remain
# and ECO_REROUTE is 1, since routing every net again from its guides
# moved the pair sorter's paths by about 20 ps (runs/margins_base.rst);
# otherwise the stage lists the swaps in the same way and reports how many
# misses remain.
#
# After steps 1 to 5, it writes 5_4_eco.odb, and eco_route.tcl routes
# every signal net again in detail, puts the fillers back and writes
# 6_1_fill.odb. Nets that those steps add have no extracted parasitics in
# the session; the margins allow for that, and the final report extracts
# again.

set root     [file normalize [file join [file dirname [info script]] ..]]
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 10}]
# Clock slew target at TT (ps): the specification's limit is 60 ps
set slew_target  [expr {[info exists ::env(ECO_CLOCK_SLEW)]   ? $::env(ECO_CLOCK_SLEW)   : 52}]
# Slew and capacitance margin of repair_design (% of the Liberty limits)
set design_margin [expr {[info exists ::env(ECO_DESIGN_MARGIN)] ? $::env(ECO_DESIGN_MARGIN) : 10}]

proc eco_log {text} {
  puts "eco: $text"
}

# ---------------------------------------------------------------------------
# Libraries, corners, database, constraints
# ---------------------------------------------------------------------------
define_corners ss tt ff
foreach {corner files} [list \
    ss [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    tt [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    ff [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $results/5_route.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow's view: scan_en free, so that shift paths are repaired too
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The cut layers take the via resistances of the platform's RC settings
# (setRC.tcl gives them in kohm), which the technology LEF leaves out.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "eco: via layer $via of setRC.tcl is not in the technology"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "eco: setRC.tcl gives no via resistance"
}

proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    eco_log [format "%-9s %s setup %8.2f ps  hold %8.2f ps" $label [string toupper $corner] \
               [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
               [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  eco_log [format "%-9s setup TNS %.2f ps, %d setup and %d hold endpoints miss" $label \
             [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
             [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  eco_log [format "%-9s %d slew and %d capacitance misses, worst slew slack %.3f of its limit" $label \
             [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
             [sta::max_slew_check_slack_limit]]
}

# Slew of a pin at TT (ps), the worse of rise and fall
proc eco_slew_tt {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set worst 0.0
  foreach rf {rise fall} {
    set slew [sta::Vertex_slew_scenes_string $vertex $rf tt max 0 3]
    if {![string is double -strict $slew]} {
      error "eco: no slew at TT for [get_full_name $pin] ($slew)"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

eco_extract $results/5_4_eco_before.spef
eco_report "routed"

# ---------------------------------------------------------------------------
# Clock slew on leaf nets (measured here, changed in step 2)
# ---------------------------------------------------------------------------
# A leaf net of the tree whose register clock pins see more than the target
# at TT gets a copy of its buffer at the centroid of those pins, which then
# drive from it. The copy's input joins the leaf buffer's input net, so the
# moved pins keep their tree level and lose the long leaf wire; a buffer
# hung on the leaf net itself (the first form of this stage) clocked them
# one buffer later and broke the staging gate group's skew target.
# All is measured before anything changes, since a changed net loses its
# extracted parasitics; the changes are made in step 2.
set slewed 0
set slew_jobs {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [eco_slew_tt $pin]
    if {$slew > $slew_target} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $far {
    set box [[$iterm getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  set leaf_buffer [$driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "eco: clock buffer [$leaf_buffer getName] has no input net"
  }
  lappend slew_jobs [list $net $leaf_buffer $parent $far $cx $cy]
  incr slewed [llength $far]
}
eco_log "clock slew: $slewed register clock pins above $slew_target ps at TT on [llength $slew_jobs] leaf nets"

# ---------------------------------------------------------------------------
# Threshold-voltage swaps (no wire changes)
# ---------------------------------------------------------------------------
# Each LVT cell of the kit has an SLVT twin with the same outline and the
# same pin shapes; their LEF macros differ only in the implant layers. A
# swap from one to the other therefore leaves every wire as it is, and the
# extracted parasitics stay valid. Since a full route again from guides
# moved the pair sorter's paths by some 20 ps (runs/margins_base.rst),
# the stage first closes what it can by such swaps alone:
#
#   setup: on each path under ECO_VT_SETUP_MARGIN at any corner, the LVT
#          cell with the largest delay on the data path goes to SLVT;
#   hold:  for each endpoint under ECO_VT_HOLD_MARGIN at any corner, the
#          LVT clock buffer that drives the capturing register, and then
#          the capturing register itself, go to SLVT, so that the capture
#          clock edge comes earlier; where that is not enough, SLVT cells
#          on the data path (from the repair's own swaps) go back to LVT.
#
# A swap stands only if the number of endpoints under the margins falls,
# or stays and the worst slack of the kind repaired improves, and neither
# the other kind's count nor its worst slack gets worse than the margin;
# otherwise the cell goes back to LVT. Both margins default to the 3 ps
# that the base keeps at sign-off for the late change.
set vt_setup_margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN)] ? $::env(ECO_VT_SETUP_MARGIN) : 3}]
set vt_hold_margin  [expr {[info exists ::env(ECO_VT_HOLD_MARGIN)]  ? $::env(ECO_VT_HOLD_MARGIN)  : 3}]
set vt_max_swaps    [expr {[info exists ::env(ECO_VT_MAX_SWAPS)]    ? $::env(ECO_VT_MAX_SWAPS)    : 400}]
set db [ord::get_db]

# Endpoints under a margin, over all corners: count and worst slack (ps)
proc eco_vt_under {kind margin} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $margin]
  set worst 1e9
  foreach end $ends {
    set slack [expr {[get_property $end slack]}]
    set worst [expr {min($worst, $slack)}]
  }
  return [list [llength $ends] $worst $ends]
}

proc eco_vt_state {} {
  lassign [eco_vt_under max $::vt_setup_margin] setup_count setup_worst
  lassign [eco_vt_under min $::vt_hold_margin]  hold_count hold_worst
  return [list $setup_count $setup_worst $hold_count $hold_worst]
}

proc eco_vt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set master [$::db findMaster $twin]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $master
}

proc eco_vt_slow_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
    return ""
  }
  set master [$::db findMaster $twin]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $master
}

proc eco_vt_worst {count worst} {
  return [expr {$count ? [format "%.2f ps" $worst] : "none"}]
}

# Swap one instance to its other threshold voltage; keep it if the state
# improves as described
array set vt_tried {}
set vt_swaps {}
proc eco_vt_try {inst kind {direction fast}} {
  set name [$inst getName]
  if {[info exists ::vt_tried($name)]} {
    return 0
  }
  set ::vt_tried($name) 1
  if {$direction eq "fast"} {
    set twin [eco_vt_twin $inst]
    set flavor SLVT
  } else {
    set twin [eco_vt_slow_twin $inst]
    set flavor LVT
  }
  if {$twin eq ""} {
    return 0
  }
  set before [eco_vt_state]
  set clock_before [eco_clock_guard_before $inst]
  set old [$inst getMaster]
  $inst swapMaster $twin
  set after [eco_vt_state]
  lassign $before s0 sw0 h0 hw0
  lassign $after  s1 sw1 h1 hw1
  if {$kind eq "setup"} {
    set better [expr {$s1 < $s0 || ($s1 == $s0 && $sw1 > $sw0)}]
    set harmless [expr {$h1 <= $h0 && $hw1 >= min($hw0, $::vt_hold_margin)}]
  } else {
    set better [expr {$h1 < $h0 || ($h1 == $h0 && $hw1 > $hw0)}]
    set harmless [expr {$s1 <= $s0 && $sw1 >= min($sw0, $::vt_setup_margin)}]
  }
  # A clock buffer's swap must not move the tree further from its targets
  if {$better && $harmless && ![eco_clock_guard_after $clock_before]} {
    set harmless 0
    eco_log "vt: $kind $name would move the clock tree further from its targets"
  }
  if {$better && $harmless} {
    lappend ::vt_swaps [list $name [$old getName] [$twin getName] $kind]
    eco_log [format "vt: %s %s to %s (%s): setup %d under %.1f ps, worst %s; hold %d under %.1f ps, worst %s" \
               $kind $name $flavor [$old getName] $s1 $::vt_setup_margin [eco_vt_worst $s1 $sw1] \
               $h1 $::vt_hold_margin [eco_vt_worst $h1 $hw1]]
    return 1
  }
  eco_log [format "vt: %s %s to %s (%s) not kept: setup %d under, worst %s; hold %d under, worst %s" \
             $kind $name $flavor [$old getName] $s1 [eco_vt_worst $s1 $sw1] $h1 [eco_vt_worst $h1 $hw1]]
  $inst swapMaster $old
  return 0
}

# The database keeps brackets that are not bus indices escaped
# ("u_rx.payload_data\[37\]$_DFF_P_"); the timer's names have them plain.
proc eco_db_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Path objects lapse once timing is updated, so each round reads the cells
# of one path, the worst whose endpoint still has untried cells, before it
# tries any of them.
proc eco_vt_endpoint {end} {
  return [get_full_name [get_property [lindex [get_property $end points] end] pin]]
}

# Clock tree first (eco_clock.tcl), so that the swaps for setup and hold
# time the trimmed tree
source $root/flow/eco_clock.tcl
eco_clock_summary "routed" [eco_clock_state]
eco_clock_trim_stepped

# Setup: the slowest LVT cell on the worst path under the margin
array set vt_done {}
while {[llength $vt_swaps] < $vt_max_swaps} {
  lassign [eco_vt_under max $vt_setup_margin] count worst ends
  set target ""
  foreach end $ends {
    set endpoint [eco_vt_endpoint $end]
    if {[info exists vt_done(max,$endpoint)]} {
      continue
    }
    set target $endpoint
    set cells {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [expr {[get_property $point arrival]}]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        regsub {/[^/]+$} [get_full_name $pin] {} iname
        set inst [eco_db_inst $iname]
        if {$inst ne "NULL" && [eco_vt_twin $inst] ne ""} {
          lappend cells [list $inst [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    break
  }
  if {$target eq ""} {
    break
  }
  set swapped 0
  foreach cell [lsort -real -decreasing -index 1 $cells] {
    if {[eco_vt_try [lindex $cell 0] setup]} {
      set swapped 1
      break
    }
  }
  if {!$swapped} {
    set vt_done(max,$target) 1
  }
}

# Hold: the capturing register's clock buffer, then the register
while {[llength $vt_swaps] < $vt_max_swaps} {
  lassign [eco_vt_under min $vt_hold_margin] count worst ends
  set target ""
  foreach end $ends {
    set endpoint [eco_vt_endpoint $end]
    if {![info exists vt_done(min,$endpoint)]} {
      set target $endpoint
      break
    }
  }
  if {$target eq ""} {
    break
  }
  regsub {/[^/]+$} $target {} iname
  set register [eco_db_inst $iname]
  set candidates {}
  if {$register ne "NULL"} {
    foreach iterm [$register getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
          lappend candidates [[$net getFirstOutput] getInst]
        }
      }
    }
    lappend candidates $register
  }
  set swapped 0
  foreach inst $candidates {
    if {[eco_vt_try $inst hold]} {
      set swapped 1
      break
    }
  }
  if {!$swapped} {
    set vt_done(min,$target) 1
  }
}
# Hold: SLVT cells on the data path back to LVT, the launching register
# among them
while {[llength $vt_swaps] < $vt_max_swaps} {
  lassign [eco_vt_under min $vt_hold_margin] count worst ends
  set target ""
  foreach end $ends {
    set endpoint [eco_vt_endpoint $end]
    if {[info exists vt_done(slow,$endpoint)]} {
      continue
    }
    set target $endpoint
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        regsub {/[^/]+$} [get_full_name $pin] {} iname
        set inst [eco_db_inst $iname]
        if {$inst ne "NULL" && [eco_vt_slow_twin $inst] ne ""} {
          lappend cells $inst
        }
      }
    }
    break
  }
  if {$target eq ""} {
    break
  }
  set swapped 0
  foreach inst $cells {
    if {[eco_vt_try $inst hold slow]} {
      set swapped 1
      break
    }
  }
  if {!$swapped} {
    set vt_done(slow,$target) 1
  }
}
eco_log "vt: [llength $vt_swaps] cells swapped"
eco_clock_summary "vt" [eco_clock_state]
eco_report "vt"

# ---------------------------------------------------------------------------
# Anything to repair?
# ---------------------------------------------------------------------------
set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
                  + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                  + $slewed}]
# The extraction above rewrites each net's wire encoding and drops the
# router's patch shapes (277,365 RECT entries in the routed DEF, 242 after
# it; runs/vt_eco_base.rst), so where every wire is to stand, this
# session's database is not written. The swaps go to a list, which
# eco_swap.tcl applies to 5_route.odb read afresh.
proc eco_write_swaps {} {
  set file [open $::results/5_4_eco_swaps.txt w]
  foreach swap $::vt_swaps {
    lassign $swap name old new
    puts $file [list $name $old $new]
  }
  close $file
  eco_log "wrote [llength $::vt_swaps] swaps to $::results/5_4_eco_swaps.txt"
}
if {$misses == 0} {
  if {[llength $vt_swaps]} {
    eco_log "nothing left to repair after [llength $vt_swaps] swaps: every wire stands"
  } else {
    eco_log "nothing to repair: the routed database stands unchanged"
  }
  eco_write_swaps
  exit 0
}
# What the swaps leave is repaired with buffers and new routing only on
# request (ECO_REROUTE = 1), since a full route again from guides moved
# the sorter's paths by about 20 ps (runs/margins_base.rst).
if {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE) != 1} {
  eco_log "$misses misses remain after the swaps; ECO_REROUTE is not 1, so every wire stands"
  eco_write_swaps
  exit 0
}
eco_log "$misses misses to repair"

# ---------------------------------------------------------------------------
# State before the changes
# ---------------------------------------------------------------------------
# Each instance's master and location, and each net's pins, so that the
# changed ones can be found afterwards.
array set master_before {}
array set place_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set place_before($name) [$inst getLocation]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [eco_net_pins $net]
  }
}

set guides 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guides
  }
}
eco_log "$guides nets hold global-route guides"

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# 1. Slew and capacitance
# ---------------------------------------------------------------------------
# Nets within the margin of a Liberty limit are repaired first: the full
# route again can lengthen a net (one high-fanout net went from within the
# slew limit at FF to 2.5% over it in the first form of this stage). This
# runs before the clock changes: after them, repair_design stops with
# EST-0104 (inconsistent parasitics state), while repair_timing does not.
repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
eco_report "design"

# ---------------------------------------------------------------------------
# 2. Clock changes
# ---------------------------------------------------------------------------
set index 0
foreach job $slew_jobs {
  lassign $job net leaf_buffer parent far cx cy
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "eco_clkbuf_$index"]
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "eco_clknet_$index"]
  $leaf setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  eco_log "clock slew: [llength $far] pins of [$net getName] moved to eco_clkbuf_$index\
           ([[$leaf_buffer getMaster] getName] on [$parent getName])"
  incr index
}
global_connect

# ---------------------------------------------------------------------------
# 3. Setup and hold
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
eco_report "repaired"

# ---------------------------------------------------------------------------
# 4. Legalise the new and resized cells only
# ---------------------------------------------------------------------------
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# 5. Wires off the changed nets, global route again
# ---------------------------------------------------------------------------
set changed_insts {}
set new 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    incr new
  } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$place_before($name) ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  lappend changed_insts $inst
}
set dirty {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [eco_net_pins $net]} {
    dict set dirty $name $net
  }
}
set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_log "$new new, $resized resized and $moved moved cells; [dict size $dirty] nets changed, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt

# Every net whose pins changed is routed again from here, so the hold
# stage gets no net to route for a cell's outline (eco_swap.tcl)
close [open $results/5_4_eco_resized_nets.txt w]
write_db $results/5_4_eco.odb
eco_log "wrote $results/5_4_eco.odb"
