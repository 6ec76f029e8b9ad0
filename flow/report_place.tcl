# ---------------------------------------------------------------------------
# report_place.tcl : placed timing at SS and routing congestion
# ---------------------------------------------------------------------------

foreach name {PLACED_ODB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_place: $name is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]

# Functional mode as sign-off reads it, scan_en held at 0
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc [file join $root constraints/btag_slice_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
proc section {report title body} {
  puts $report "== $title"
  utl::teeStringBegin
  uplevel 1 $body
  puts $report [utl::teeStringEnd]
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
section $report "summary over both corners" {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
section $report "worst setup paths, slow corner" {
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded
}
section $report "worst hold paths, fast corner" {
  report_checks -path_delay min -corner fast -group_path_count 3
}

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------
section $report "global route congestion" {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_iterations 30 -verbose
}
close $report
puts "report_place: written to $::env(REPORT)"
