# ---------------------------------------------------------------------------
# write_views.tcl : abstract LEF, or one corner's Liberty and SPEF
# ---------------------------------------------------------------------------

set root     [file normalize [file join [file dirname [info script]] ..]]
set view     [string tolower $::env(VIEW)]
set database $::env(VIEW_ODB)
set views    $::env(VIEWS)
set design   btag_slice
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

if {$view ni {lef ss tt ff}} {
  puts "write_views: VIEW must be lef, ss, tt or ff, not '$view'"
  exit 1
}
if {![file isfile $database]} {
  puts "write_views: missing database $database"
  exit 1
}
file mkdir $views

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "write_views: $views/$design.lef from $database"
  exit 0
}

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------
set libraries $::env(LIB_FILES)
if {[llength $libraries] == 0} {
  puts "write_views: LIB_FILES names no Liberty file for $view"
  exit 1
}
foreach file $libraries {
  if {![file isfile $file]} {
    puts "write_views: missing Liberty file $file"
    exit 1
  }
  read_liberty $file
}
read_db $database

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A given SPEF is sign-off's extraction and is copied as it is. Without one
# the routed database is extracted here. Estimates serve only a database
# that is not routed yet, and must be asked for by name.
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
set written  $views/${design}_$view.spef

if {$spef ne ""} {
  if {![file isfile $spef]} {
    puts "write_views: missing SPEF $spef"
    exit 1
  }
  # The copy keeps the source's date, which would leave make's target older
  # than its inputs and write the model again on every call.
  file copy -force $spef $written
  file mtime $written [clock seconds]
  set estimate   ""
  set parasitics "SPEF $spef"
} elseif {$estimate ne ""} {
  if {$estimate ni {global_routing placement}} {
    puts "write_views: ESTIMATE must be global_routing or placement, not '$estimate'"
    exit 1
  }
  if {$estimate eq "global_routing" && ![grt::have_routes]} {
    puts "write_views: the database holds no global routes to estimate from"
    exit 1
  }
  set parasitics "estimate_parasitics -$estimate, not extracted"
} else {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    puts "write_views: $unrouted nets of $database are not routed, so it cannot be extracted"
    exit 1
  }
  set rules $platform/rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $written
  set parasitics "extract_parasitics with $rules"
}
puts "write_views: parasitics at [string toupper $view] from $parasitics"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Functional mode as sign-off reads it, but with no driving cell on any
# input. write_timing_model adds a port's driving cell to each arc from it,
# so the SDC's drivers are skipped while it is read.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source $root/constraints/btag_slice_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The SDC's port loads are set by now, so the parasitics come after it
if {$estimate eq ""} {
  read_spef $written
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$estimate -spef_file $written
}

# The model would otherwise carry the clock's source latency in every arc
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
puts "write_views: $views/${design}_$view.lib and $written from $database"
