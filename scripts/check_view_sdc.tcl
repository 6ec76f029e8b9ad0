# ---------------------------------------------------------------------------
# check_view_sdc.tcl : one delivered SDC read on the delivered netlist
# ---------------------------------------------------------------------------

foreach name {VIEWS VIEW_MODE LIB_FILES LEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL check_view_sdc: $name is not set"
    exit 1
  }
}
set views   $::env(VIEWS)
set mode    $::env(VIEW_MODE)
set design  btag_slice
set netlist $views/$design.v
set sdc     $views/${design}_$mode.sdc

foreach file [list $netlist $sdc {*}$::env(LEF_FILES) {*}$::env(LIB_FILES)] {
  if {![file isfile $file]} {
    puts "FAIL $mode: missing file $file"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
foreach file $::env(LEF_FILES) {
  read_lef $file
}
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
if {[catch {read_verilog $netlist; link_design $design} message]} {
  puts "FAIL $mode: $netlist does not link: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Read as sign-off reads them, after the tree. OpenSTA only warns about a
# name that matches nothing, so every warning fails here.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1

utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set output [utl::teeStringEnd]

set failures 0
if {$status} {
  puts "FAIL $mode: $sdc stops on $netlist: $message"
  incr failures
}
foreach warning [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $output] {
  puts "FAIL $mode: $sdc on $netlist: $warning"
  incr failures
}

set clocks [llength [all_clocks]]
if {!$status && $clocks == 0} {
  puts "FAIL $mode: $sdc defines no clock on $netlist"
  incr failures
}

if {$failures} {
  puts "check_view_sdc: $mode has $failures failures"
  exit 1
}
set instances [llength [get_cells *]]
puts "check_view_sdc: ${design}_$mode.sdc read on $design.v ($instances instances) with no warning, $clocks clock"
