# ---------------------------------------------------------------------------
# eco_report.tcl : slack after the timing ECO, extracted as in eco.tcl
# ---------------------------------------------------------------------------

set results $::env(RESULTS_DIR)

proc eco_log {text} {
  puts "eco_report: $text"
}

define_corners ss tt ff
foreach {corner files} [list \
    ss [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    tt [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    ff [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $results/6_1_fill.odb
set tech [ord::get_db_tech]
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]
# Via resistances from the platform's RC settings, as in eco.tcl
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_5_eco_after.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $results/5_5_eco_after.spef
}
foreach corner {ss tt ff} {
  set scene [sta::find_scene $corner]
  eco_log [format "after ECO %s setup %8.2f ps  hold %8.2f ps" [string toupper $corner] \
             [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
             [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
eco_log [format "after ECO %d setup and %d hold endpoints miss" \
           [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
eco_log [format "after ECO %d slew and %d capacitance misses, worst slew slack %.3f of its limit" \
           [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
           [sta::max_slew_check_slack_limit]]
set worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach rf {rise fall} {
    set slew [sta::Vertex_slew_scenes_string $vertex $rf tt max 0 3]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
}
eco_log [format "after ECO worst clock pin slew at TT %.1f ps" $worst]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
