# ---------------------------------------------------------------------------
# eco_swap.tcl : the timing ECO's threshold-voltage swaps on the routed database
# ---------------------------------------------------------------------------
# eco.tcl decides the swaps in a session that extracts the routed wires.
# That extraction rewrites each net's wire encoding and drops the router's
# patch shapes, so its database is not written where every wire is to
# stand (runs/vt_eco_base.rst). This session reads 5_route.odb afresh,
# swaps each cell of eco.tcl's list (one Tcl list a line: instance as the
# database names it, master before, master after), checks that the wires
# are those of the routed database, and writes 5_4_eco.odb. No library is
# read: a swap needs only the LEF masters.
#
# A swap between twins keeps the outline and the pins. The clock trim may
# also put a repeater in a narrower master of the same height
# (eco_clock.tcl): it stands at the old origin inside the old outline, its
# pins move, and the signal nets on them are listed in
# 5_4_eco_resized_nets.txt, which the hold stage routes again
# (eco_hold.tcl). The list is written every time, empty where no cell
# changed its outline.

set results $::env(RESULTS_DIR)

proc eco_swap_fail {text} {
  puts "eco_swap: FAIL $text"
  exit 1
}

# Routed signal nets, their wire entries and their wire length: a swap
# must leave them as they are. The extraction of eco.tcl changes the
# entries (checked on the routed database of runs/vt_eco_base.rst).
proc eco_swap_wires {block} {
  set nets 0
  set entries 0
  set length 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr nets
      incr entries [$wire count]
      incr length [$wire length]
    }
  }
  return [list $nets $entries $length]
}

set list_file $results/5_4_eco_swaps.txt
if {![file exists $list_file]} {
  eco_swap_fail "no swap list $list_file"
}
read_db $results/5_route.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set before [eco_swap_wires $block]

set file [open $list_file]
set swaps 0
set resized 0
set resized_nets [dict create]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {[catch {llength $line} count] || $count != 3} {
    eco_swap_fail "line $number of $list_file is not three fields: $line"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_swap_fail "line $number: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    eco_swap_fail "line $number: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    eco_swap_fail "line $number: no master $new"
  }
  set outline [$inst getMaster]
  if {[$master getHeight] != [$outline getHeight] || [$master getWidth] > [$outline getWidth]} {
    eco_swap_fail "line $number: $new does not fit inside the outline of $old"
  }
  if {![$inst swapMaster $master] || [[$inst getMaster] getName] ne $new} {
    eco_swap_fail "line $number: $name could not be swapped to $new"
  }
  if {[$master getWidth] != [$outline getWidth]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set resized_nets [$net getName] 1
      }
    }
    incr resized
  }
  incr swaps
}
close $file
set file [open $results/5_4_eco_resized_nets.txt w]
puts -nonewline $file [join [dict keys $resized_nets] "\n"]
close $file
puts "eco_swap: $resized cells in a narrower outline, [dict size $resized_nets] nets listed in 5_4_eco_resized_nets.txt"

set after [eco_swap_wires $block]
if {$before ne $after} {
  eco_swap_fail "the wires changed: nets, wire entries and length $before before, $after after"
}
puts "eco_swap: $swaps cells swapped; [lindex $after 0] routed nets, [lindex $after 1] wire entries, unchanged"
write_db $results/5_4_eco.odb
puts "eco_swap: wrote $results/5_4_eco.odb"
