# ---------------------------------------------------------------------------
# check_constraints.tcl : SDC matches and endpoint coverage per mode
# ---------------------------------------------------------------------------

foreach name {PLACED_ODB CHECK_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_constraints: $name is not set"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]

# func and shift are read as sign-off reads them; flow is the functional
# file with scan_en free, as the flow reads it.
switch $::env(CHECK_MODE) {
  func {
    unset -nocomplain ::env(SCAN_EN_FREE)
    set sdc constraints/btag_slice_func.sdc
  }
  shift {
    unset -nocomplain ::env(SCAN_EN_FREE)
    set sdc constraints/btag_slice_shift.sdc
  }
  flow {
    set ::env(SCAN_EN_FREE) 1
    set sdc constraints/btag_slice_func.sdc
  }
  default {
    error "check_constraints: unknown mode $::env(CHECK_MODE)"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)

set failures 0

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------
# OpenSTA only warns about a name that matches nothing; here it fails.
utl::teeStringBegin
set status [catch {
  read_sdc [file join $root $sdc]
  if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "check_constraints: damaging the constraints with $::env(DAMAGE)"
    source $::env(DAMAGE)
  }
} message]
set output [utl::teeStringEnd]
if {$status} {
  puts "FAIL $::env(CHECK_MODE) sdc: $message"
  incr failures
}
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $output]
foreach warning $warnings {
  puts "FAIL $::env(CHECK_MODE) sdc: $warning"
}
incr failures [llength $warnings]
if {!$status && ![llength $warnings]} {
  puts "PASS $::env(CHECK_MODE) sdc: $sdc read with no warning"
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints and other setup gaps
# ---------------------------------------------------------------------------
# Shift mode is left to sign-off: with scan_en at 1 every D pin loses its
# check, and OpenSTA takes a clock gate whose test enable is held at 1 as a
# stopped clock, so check_setup lists most registers there.
if {$::env(CHECK_MODE) ne "shift"} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set output [string trim [utl::teeStringEnd]]
  if {$output ne ""} {
    puts "FAIL $::env(CHECK_MODE) check_setup: see above"
    incr failures
  } else {
    puts "PASS $::env(CHECK_MODE) check_setup: clean"
  }
}

if {$failures} {
  puts "check_constraints: $::env(CHECK_MODE) has $failures failures"
  exit 1
}
puts "check_constraints: $::env(CHECK_MODE) passes"
