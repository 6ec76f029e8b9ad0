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
# It writes 5_4_eco.odb. eco_route.tcl routes every signal net again in
# detail, puts the fillers back and writes 6_1_fill.odb.
#
# Where the extracted routed database has no setup, hold, slew or
# capacitance miss at any corner and no register clock pin above the slew
# target, there is nothing to repair: the stage then writes the routed
# database unchanged as 5_4_eco.odb, and eco_route.tcl keeps its wires.
# Nets that this stage adds have no extracted parasitics in the session;
# the margins allow for that, and the final report extracts again.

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
# Anything to repair?
# ---------------------------------------------------------------------------
set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
                  + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                  + $slewed}]
if {$misses == 0} {
  eco_log "nothing to repair: the routed database is written unchanged"
  write_db $results/5_4_eco.odb
  eco_log "wrote $results/5_4_eco.odb"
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

write_db $results/5_4_eco.odb
eco_log "wrote $results/5_4_eco.odb"
