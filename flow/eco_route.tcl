# ---------------------------------------------------------------------------
# eco_route.tcl : timing ECO on the routed database, second half (routing)
# ---------------------------------------------------------------------------
# Reads 5_4_eco.odb, whose changed nets have global routes but no wires,
# routes every signal net in detail again from its guides with the flow's
# own router settings, puts the fillers back and writes 6_1_fill.odb
# and its SDC for the flow's final report. Where the ECO stage found
# nothing to repair, every net still has its wires: the routed database is
# then written as it stands, with no detailed route. No library is read
# here, so that the router has the machine's memory to itself;
# eco_report.tcl then extracts the result and reports slack at SS, TT
# and FF.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc eco_log {text} {
  puts "eco_route: $text"
}

read_db $results/5_4_eco.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set unrouted 0
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
eco_log "$unrouted nets to route"

if {$unrouted == 0} {
  eco_log "no net changed: the routed wires stand"
  check_antennas -report_file $reports/5_5_eco_antennas.log
  check_placement -verbose
  write_db $results/6_1_fill.odb
  file copy -force $results/5_route.sdc $results/6_1_fill.sdc
  eco_log "wrote $results/6_1_fill.odb"
  exit 0
}

# Given the routed nets' wires, the router read them back with over 1.6
# million violations in its first pass, with or without their guides
# (runs/eco_base.rst). Every signal net is therefore routed again from its
# global-route guides: the changed nets from the incremental global route,
# the others from the flow's own.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    if {[llength [$net getGuides]] == 0} {
      error "eco_route: routed net [$net getName] has no guides"
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
eco_log "wires removed from $destroyed routed nets, routing all from guides"

# The flow's detailed-route arguments (see the flow's detail_route.tcl)
set arguments [list -output_drc $reports/5_5_eco_route_drc.rpt -output_maze $results/maze_eco.log -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend arguments $flag $::env($name)
  }
}
detailed_route {*}$arguments

set unrouted 0
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco_route: $unrouted nets are still unrouted"
}
check_antennas -report_file $reports/5_5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/6_1_fill.odb
# The ECO changes no constraint: the final report reads the routed SDC
file copy -force $results/5_route.sdc $results/6_1_fill.sdc
eco_log "wrote $results/6_1_fill.odb"

