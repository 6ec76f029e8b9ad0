# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

foreach name {FLOORPLAN_ODB PLACED_ODB MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_floorplan: $name is not set"
  }
}

set failures 0
proc verdict {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc area_um2 {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set target_utilization 56.0
set utilization_window 1.0
set target_aspect      1.6
set aspect_window      0.01
set bank_row_start     22.0
set bank_channel       {11.0 13.0}
set bank_back_to_back  {2.0 2.1}
set flush              1.0
set macro_halo         2.0
set tree_keepout       8.0
set keepout_density    50
set south_pins         {115.0 140.0}
set top_signal_layer   M7
set chains             16

# ---------------------------------------------------------------------------
# Utilization at the floorplan
# ---------------------------------------------------------------------------
# Cells, taps and macros over the core, with the scan netlist in place.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set unit      [$floorplan getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
set core [$floorplan getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set utilization [expr {100.0 * $used / $core_um2}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_window}] utilization \
  [format "%.2f%% of %.1f um2 at the floorplan (target %.0f%% within %.0f%%)" \
    $utilization $core_um2 $target_utilization $utilization_window]
odb::dbDatabase_destroy $floorplan_db

# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------
read_db $::env(PLACED_ODB)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "check_floorplan: damaging the design with $::env(DAMAGE)"
  source $::env(DAMAGE)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set row   [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
foreach {name box} [list core $core die $die] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  verdict [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_window}] "outline $name" \
    [format "%.3f x %.3f um, %.3f:1" [um [$box dx]] [um [$box dy]] $aspect]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 10}] "macro count" "[llength $macros] macros"

# Legality: fixed, on the site grid, inside the core, apart
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set status [$inst getPlacementStatus]
  verdict [expr {$status in {FIRM LOCKED COVER}}] "macro $name fixed" $status
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 &&
                     ([$box yMin] - [$core yMin]) % $row_height == 0}]
  verdict $on_grid "macro $name on the site grid" [format "(%.3f %.3f)" [um [$box xMin]] [um [$box yMin]]]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict $inside "macro $name inside the core" \
    [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach {other bounds} $boxes {
    lassign $bounds x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      verdict 0 "macro $name apart" "overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Bank rows: A0 (MY), channel, A1 (R0), B0 (MY) back to back, channel, B1 (R0)
set bank_orient {a0 MY a1 R0 b0 MY b1 R0}
foreach lane {0 1} {
  set banks {}
  foreach {bank orient} $bank_orient {
    set found [find_macro fakeram7_128x64 "u_lane${lane}.u_bank_${bank}.u_macro"]
    if {[llength $found] != 1} {
      verdict 0 "lane $lane bank $bank" "[llength $found] instances found"
      continue
    }
    set inst [lindex $found 0]
    dict set banks $bank [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $orient}] "lane $lane bank $bank orientation" "[$inst getOrient] (target $orient)"
    set box [$inst getBBox]
    if {$lane == 0} {
      set gap [um [expr {[$core yMax] - [$box yMax]}]]
      verdict [expr {$gap == 0}] "lane 0 bank $bank flush north" [format "%.3f um below the core edge" $gap]
    } else {
      set gap [um [expr {[$box yMin] - [$core yMin]}]]
      verdict [expr {$gap == 0}] "lane 1 bank $bank flush south" [format "%.3f um above the core edge" $gap]
    }
    set pins_on_track [expr {([$box yMin] - [$die yMin]) % [[$tech findLayer M4] getPitch] == 0}]
    verdict $pins_on_track "lane $lane bank $bank pins on M4 tracks" [format "y = %.3f um" [um [$box yMin]]]
  }
  if {[dict size $banks] != 4} {
    continue
  }
  set a0 [dict get $banks a0]
  set a1 [dict get $banks a1]
  set b0 [dict get $banks b0]
  set b1 [dict get $banks b1]
  set start [um [$a0 xMin]]
  verdict [expr {$start >= $bank_row_start && $start < $bank_row_start + [um $site_width]}] \
    "lane $lane row start" [format "A0 at x = %.3f um" $start]
  foreach {name west east window} [list "A channel" $a0 $a1 $bank_channel "A1-B0 gap" $a1 $b0 $bank_back_to_back \
                                        "B channel" $b0 $b1 $bank_channel] {
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    lassign $window low high
    verdict [expr {$width >= $low && $width <= $high}] "lane $lane $name" [format "%.3f um (%.1f to %.1f)" $width $low $high]
  }
}

# Tree macros: R0, flush with the north-east and south-east corners
foreach {row corner} {hi north lo south} {
  set found [find_macro fakeram7_64x256 "u_bdt.u_row_${row}.u_macro"]
  if {[llength $found] != 1} {
    verdict 0 "tree macro $row" "[llength $found] instances found"
    continue
  }
  set inst [lindex $found 0]
  set box  [$inst getBBox]
  verdict [expr {[$inst getOrient] eq "R0"}] "tree macro $row orientation" "[$inst getOrient] (target R0)"
  set east [um [expr {[$core xMax] - [$box xMax]}]]
  if {$corner eq "north"} {
    set edge [um [expr {[$core yMax] - [$box yMax]}]]
  } else {
    set edge [um [expr {[$box yMin] - [$core yMin]}]]
  }
  verdict [expr {$east >= 0 && $east < $flush && $edge >= 0 && $edge < $flush}] "tree macro $row flush $corner-east" \
    [format "%.3f um from the east edge, %.3f um from the %s edge" $east $edge $corner]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# Partial blockages over the bank channels and in front of the tree macros
proc has_blockage {x1 y1 x2 y2 density} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2 &&
        [$blockage getMaxDensity] == $density} {
      return 1
    }
  }
  return 0
}

set keepouts {}
foreach lane {0 1} {
  foreach {west east} {a0 a1 b0 b1} {
    set west_inst [find_macro fakeram7_128x64 "u_lane${lane}.u_bank_${west}.u_macro"]
    set east_inst [find_macro fakeram7_128x64 "u_lane${lane}.u_bank_${east}.u_macro"]
    if {[llength $west_inst] != 1 || [llength $east_inst] != 1} {
      continue
    }
    set west_box [$west_inst getBBox]
    set east_box [$east_inst getBBox]
    lappend keepouts "lane $lane channel $west-$east" \
      [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  }
}
foreach row {lo hi} {
  set inst [find_macro fakeram7_64x256 "u_bdt.u_row_${row}.u_macro"]
  if {[llength $inst] != 1} {
    continue
  }
  set box [$inst getBBox]
  set depth [expr {round($tree_keepout * [$block getDbUnitsPerMicron])}]
  lappend keepouts "tree macro $row front" [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
}
foreach {name bounds} $keepouts {
  verdict [has_blockage {*}$bounds $keepout_density] "keep-out $name" "held to $keepout_density% by a partial blockage"
}

# Halos: no placement row comes within 2 um of a macro
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set hits 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$r xMax] &&
        [$r yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$r yMax]} {
      incr hits
    }
  }
  verdict [expr {$hits == 0}] "halo [$inst getName]" "$hits rows within $macro_halo um"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc side_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

# Bounds along each side, from the macros that frame the pin groups
set bank_east  [$core xMin]
set tree_west  [$core xMax]
set tree_lo_top [$core yMin]
set tree_hi_bot [$core yMax]
foreach inst [find_macro fakeram7_128x64 u_lane0.u_bank_*.u_macro] {
  set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
}
foreach {row} {lo hi} {
  foreach inst [find_macro fakeram7_64x256 "u_bdt.u_row_${row}.u_macro"] {
    set tree_west [expr {min($tree_west, [[$inst getBBox] xMin])}]
    if {$row eq "lo"} { set tree_lo_top [[$inst getBBox] yMax] }
    if {$row eq "hi"} { set tree_hi_bot [[$inst getBBox] yMin] }
  }
}
set south_low  [expr {round([lindex $south_pins 0] * [$block getDbUnitsPerMicron])}]
set south_high [expr {round([lindex $south_pins 1] * [$block getDbUnitsPerMicron])}]

set pin_rules [list \
  {trk0_* trk1_*}       west  "" "" \
  {jet_*}               north $bank_east $tree_west \
  {dec_*}               east  $tree_lo_top $tree_hi_bot \
  {clk rst_n scan_*}    south $south_low $south_high]

set layers_ok 1
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {patterns side low high} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $side $low $high]
        break
      }
    }
    if {$rule ne ""} break
  }
  if {$rule eq ""} {
    verdict 0 "pin $name" "no side is planned for it"
    continue
  }
  lassign $rule side low high
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    verdict 0 "pin $name" "not placed"
    continue
  }
  foreach bpin $pins {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      verdict 0 "pin $name" "not placed"
      continue
    }
    foreach shape [$bpin getBoxes] {
      set found [side_of $shape $die]
      set along [expr {$side in {north south} ? ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2}]
      set inside [expr {$low eq "" || ($along >= $low && $along <= $high)}]
      if {$found ne $side || !$inside} {
        verdict 0 "pin $name" [format "%s at %.3f um, planned %s%s" $found [um $along] $side \
          [expr {$low eq "" ? "" : [format " %.1f to %.1f um" [um $low] [um $high]]}]]
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        set layers_ok 0
      }
    }
  }
}
verdict $layers_ok "pin layers" "every pin at or below $top_signal_layer"
foreach {patterns side low high} $pin_rules {
  set count 0
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        break
      }
    }
  }
  verdict [expr {$count > 0}] "pins $patterns" "$count ports on the $side side"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
verdict [expr {$min_level >= 1 && $max_level == $top_level}] "routing layers" \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (signal layers M1 to $top_signal_layer)"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # Decode the wire: each step reports the layer it is on
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "signal wires" "$high_wires shapes above $top_signal_layer"

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------
# Every supply pin on its net, and each net one connected grid from its M7
# pins to the macros and taps. Placed cells reach the rails by their rows.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $open]}] "supply pins" "[llength $open] unconnected [lrange $open 0 2]"
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -floorplanning} message]
  verdict [expr {!$status}] "grid $net" [expr {$status ? $message : "connected"}]
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The driver of a net, looking back through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none ""]
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFHx* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] "scan registers" \
  "[llength $scan_flops] SDFH, $plain_flops other registers"

set enable_misses 0
foreach inst $scan_flops {
  lassign [source_of [[$inst findITerm SE] getNet]] kind what
  if {$kind ne "port" || $what ne "scan_en"} {
    incr enable_misses
  }
}
verdict [expr {$enable_misses == 0}] "scan enable" "$enable_misses scan registers not driven from scan_en"

set gates 0
set gate_misses 0
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    incr gates
    lassign [source_of [[$inst findITerm SE] getNet]] kind what
    if {$kind ne "port" || $what ne "scan_en"} {
      incr gate_misses
    }
  }
}
verdict [expr {$gate_misses == 0}] "clock gate test enable" "$gate_misses of $gates clock gates not driven from scan_en"

# Chains: from each scan_out back to its scan_in, register by register
set chained {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    verdict 0 "chain $chain" "no scan_out\[$chain\] port"
    continue
  }
  set length 0
  set net [$port getNet]
  set end ""
  while {1} {
    lassign [source_of $net] kind what
    if {$kind eq "port"} {
      set end $what
      break
    }
    if {$kind ne "pin" || ![string match SDFHx* [[[$what getInst] getMaster] getName]] ||
        [[$what getMTerm] getName] ne "QN"} {
      set end "a [expr {$kind eq "pin" ? [[[$what getInst] getMaster] getName] : "dead end"}]"
      break
    }
    set inst [$what getInst]
    if {[dict exists $chained [$inst getName]]} {
      set end "a register met twice"
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm SI] getNet]
  }
  lappend lengths $length
  verdict [expr {$end eq "scan_in\[$chain\]" && $length > 0}] "chain $chain" "$length registers, starts at $end"
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
verdict [expr {$unchained == 0}] "chain coverage" "$unchained scan registers on no chain"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] "chain balance" "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
