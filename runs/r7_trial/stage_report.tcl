# ---------------------------------------------------------------------------
# stage_report.tcl : placed stage delay, cells, area and Vt mix
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set variant $::env(FLOW_VARIANT)
set period  [get_property [get_clocks clk] period]
set setup_uncertainty 30.0
set summary [open $::env(REPORTS_DIR)/stage.txt w]

# The stage delay is clock-to-Q, logic and setup with the late derate. Clocks
# are ideal at placement, so it is the period less the setup uncertainty and
# the slack. Tap cells are left out of the counts.
proc stage_delay { step name capture } {
  global period setup_uncertainty
  if { [llength $capture] == 0 } {
    return "     -"
  }
  set launch [all_registers -clock_pins]
  set paths  [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1]
  if { [llength $paths] != 1 } {
    error "no register-to-register path to the $name registers"
  }

  # The path object is freed by the next timing report, so the slack is read first.
  set slack [get_property [lindex $paths 0] slack]
  report_checks -from $launch -to $capture -path_delay max -format full \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/stage_path_${step}_$name.txt
  return [format "%6.1f" [expr { $period - $setup_uncertainty - $slack }]]
}

proc measure { step } {
  global variant period summary

  # result stage, and the partial-product stage of a split multiply
  set final [stage_delay $step final [get_pins {sum_out*/D}]]
  set first [stage_delay $step first [get_pins -quiet {two_stages.*/D}]]
  set worst [expr { $first eq "     -" ? $final : max($first, $final) }]

  # cells, area and Vt mix
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set slvt  0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if { [string match TAPCELL* $name] } {
      continue
    }
    incr cells
    if { [string match DFF* $name] } {
      incr flops
    }
    if { [string match *_SL $name] } {
      incr slvt
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }

  set line [format "%-30s %-8s stage_ps %6.1f  period_pct %5.1f  first_ps %s  final_ps %s  cells %5d  flops %4d  area_um2 %6.1f  slvt_pct %5.1f" \
    $variant $step $worst [expr { 100.0 * $worst / $period }] $first $final \
    $cells $flops $area [expr { 100.0 * $slvt / $cells }]]
  puts $line
  puts $summary $line
}

# ---------------------------------------------------------------------------
# As placed by the flow
# ---------------------------------------------------------------------------
measure placed

# ---------------------------------------------------------------------------
# Repair to the stage budget
# ---------------------------------------------------------------------------
# The flow repairs only negative slack. A margin of 126 ps asks repair for a
# stage of 85% of the period (883.7 ps) and shows what that costs.
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_timing -setup -setup_margin 126 -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
measure budget
write_db $::env(RESULTS_DIR)/3_6_stage_budget.odb

# ---------------------------------------------------------------------------
# Repair as far as it goes
# ---------------------------------------------------------------------------
# A margin of 400 ps asks for a 609.6 ps stage, so repair goes as far as
# sizing, Vt and buffering can take a stage that is slower than that.
repair_timing -setup -setup_margin 400 -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
measure floor
write_db $::env(RESULTS_DIR)/3_6_stage_floor.odb

close $summary
