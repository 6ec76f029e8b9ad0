# ---------------------------------------------------------------------------
# check_views.tcl : hand-off views present, readable and alike
# ---------------------------------------------------------------------------

set root    [file normalize [file join [file dirname [info script]] ..]]
set views   $::env(VIEWS)
set design  btag_slice
set corners {ss tt ff}

set failures 0
proc fail {detail} {
  puts "FAIL $detail"
  incr ::failures
}

proc head {file bytes} {
  set channel [open $file rb]
  set text [read $channel $bytes]
  close $channel
  return $text
}

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
set names [list $design.gds $design.lef $design.v ${design}_func.sdc ${design}_shift.sdc]
foreach corner $corners {
  lappend names ${design}_$corner.lib ${design}_$corner.spef
}
set present {}
foreach name $names {
  set file $views/$name
  if {![file isfile $file]} {
    fail "missing $file"
  } elseif {[file size $file] == 0} {
    fail "empty $file"
  } else {
    lappend present $name
  }
}

# A GDS file opens with its HEADER record
if {"$design.gds" in $present} {
  binary scan [head $views/$design.gds 4] H8 record
  if {$record ne "00060002"} {
    fail "$views/$design.gds does not start with a GDS header"
  }
}
if {"$design.v" in $present && ![regexp "module $design\\M" [head $views/$design.v 1000000]]} {
  fail "$views/$design.v holds no module $design"
}
foreach corner $corners {
  set name ${design}_$corner.spef
  if {$name in $present && ![regexp "\\*DESIGN \"$design\"" [head $views/$name 4096]]} {
    fail "$views/$name is not a SPEF of $design"
  }
}
foreach mode {func shift} {
  set name ${design}_$mode.sdc
  set source $root/constraints/$name
  if {$name in $present && [head $views/$name 10000000] ne [head $source 10000000]} {
    fail "$views/$name differs from $source"
  }
}

# ---------------------------------------------------------------------------
# LEF pins
# ---------------------------------------------------------------------------
# Name and direction of each pin; supplies are matched by name only.
set lef_pins {}
if {"$design.lef" in $present} {
  set macro ""
  set pin   ""
  foreach line [split [head $views/$design.lef 100000000] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne $design} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set lef_pins $pin signal
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
      dict set lef_pins $pin [string tolower $direction]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      dict set lef_pins $pin supply
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*$" $line]} {
      set pin ""
    }
  }
  if {[dict size $lef_pins] == 0} {
    fail "$views/$design.lef has no macro $design with pins"
  }
}

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
foreach corner $corners {
  set name ${design}_$corner.lib
  if {$name ni $present} {
    continue
  }
  set before $failures
  if {[catch {read_liberty $views/$name} message]} {
    fail "$views/$name does not parse: $message"
    continue
  }
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL" || $library eq ""} {
    fail "$views/$name holds no library ${design}_$corner"
    continue
  }
  set cell [$library find_liberty_cell $design]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "$views/$name holds no cell $design"
    continue
  }

  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {[$port has_members]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set ports [[$members next] name] $direction
      }
      $members finish
    } else {
      dict set ports [$port name] $direction
    }
  }
  $iterator finish

  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs == 0} {
    fail "$views/$name has no timing arcs"
  }

  if {[dict size $lef_pins] == 0} {
    fail "$views/$name: no LEF pins to compare its [dict size $ports] ports with"
    continue
  }
  set missing {}
  set extra   {}
  set turned  {}
  dict for {pin direction} $lef_pins {
    if {![dict exists $ports $pin]} {
      lappend missing $pin
    } elseif {$direction ne "supply" && $direction ne [dict get $ports $pin]} {
      lappend turned "$pin ($direction in the LEF)"
    }
  }
  foreach pin [dict keys $ports] {
    if {![dict exists $lef_pins $pin]} {
      lappend extra $pin
    }
  }
  if {[llength $missing]} {
    fail "$views/$name lacks [llength $missing] LEF pins, first [lindex $missing 0]"
  }
  if {[llength $extra]} {
    fail "$views/$name has [llength $extra] ports that the LEF lacks, first [lindex $extra 0]"
  }
  if {[llength $turned]} {
    fail "$views/$name has [llength $turned] ports of another direction, first [lindex $turned 0]"
  }
  if {$failures == $before} {
    puts "check_views: $name, cell $design, [dict size $ports] ports as in the LEF, $arcs timing arcs"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures} {
  puts "check_views: $failures failures in $views"
  exit 1
}
puts "check_views: [llength $names] views in $views, every one present and readable"
