# ---------------------------------------------------------------------------
# check_views.tcl : one revision's views, read back in a test top
# ---------------------------------------------------------------------------

foreach name {VIEWS VIEW_SOURCES TECH_LEF VIEW_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL check_views: $name is not set"
    exit 1
  }
}
set views   $::env(VIEWS)
set design  btag_slice
set corners {ss tt ff}
set period  1039.6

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

# ---------------------------------------------------------------------------
# Copies against their sources
# ---------------------------------------------------------------------------
# A copy from another revision or an older run must not pass, so every
# copied view is compared byte for byte with the file that make names.
proc same_file {first second} {
  if {[file size $first] != [file size $second]} {
    return 0
  }
  set one [open $first rb]
  set two [open $second rb]
  set same 1
  while {$same && ![eof $one]} {
    if {[read $one 4194304] ne [read $two 4194304]} {
      set same 0
    }
  }
  close $one
  close $two
  return $same
}

set compared 0
foreach pair $::env(VIEW_SOURCES) {
  lassign [split $pair =] name source
  if {$name ni $present} {
    continue
  }
  if {![file isfile $source]} {
    fail "$views/$name: its source $source is missing"
  } elseif {![same_file $views/$name $source]} {
    fail "$views/$name differs from its source $source"
  } else {
    incr compared
  }
}
puts "check_views: $compared copied views equal their sources"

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
# Liberty, one corner each
# ---------------------------------------------------------------------------
define_corners {*}$corners

set models {}
foreach corner $corners {
  set name ${design}_$corner.lib
  if {$name ni $present} {
    continue
  }
  set before $failures
  if {[catch {read_liberty -corner $corner $views/$name} message]} {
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

  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs == 0} {
    fail "$views/$name has no timing arcs"
  }

  # The clock's insertion delay rides on clk as clock tree path arcs
  set latency {}
  set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}
  foreach side {min max} {
    if {![dict exists $roles "$side clock tree path"]} {
      fail "$views/$name has no clock latency on clk ($side clock tree path)"
    } elseif {![regexp [string map [list SIDE $side] $pattern] [head $views/$name 100000000] -> value]} {
      fail "$views/$name: the $side clock tree path of clk has no rise value"
    } elseif {$value <= 0} {
      fail "$views/$name has no clock latency on clk ($side clock tree path $value)"
    } else {
      dict set latency $side $value
    }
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
    dict set models $corner [dict get $roles setup]
    puts [format "check_views: %s, cell %s, %d ports as in the LEF, %d timing arcs, clock latency %.1f to %.1f ps" \
            $name $design [dict size $ports] $arcs [dict get $latency min] [dict get $latency max]]
  }
}

# ---------------------------------------------------------------------------
# Test top
# ---------------------------------------------------------------------------
# The top holds one instance, u_slice, with every signal pin on a port of
# its own. It is linked from the LEF and the three models.
set linked 0
if {"$design.lef" in $present && [dict size $models] == [llength $corners]} {
  read_lef $::env(TECH_LEF)
  if {[catch {read_lef $views/$design.lef} message]} {
    fail "$views/$design.lef does not read: $message"
  } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
    fail "$views/$design.lef does not read: no macro $design"
  } elseif {[catch {read_verilog $::env(VIEW_TOP); link_design views_top} message]} {
    fail "views_top does not link with $views/$design.lef: $message"
  } else {
    set linked 1
  }
} else {
  fail "test top not read: the LEF or a model failed above"
}

if {$linked} {
  set instance [[ord::get_db_block] findInst u_slice]
  set pins     [llength [$master getMTerms]]
  set open     {}
  foreach terminal [$instance getITerms] {
    set type [[$terminal getMTerm] getSigType]
    if {$type ni {POWER GROUND} && [$terminal getNet] eq "NULL"} {
      lappend open [[$terminal getMTerm] getName]
    }
  }
  if {![$master isBlock]} {
    fail "$views/$design.lef: $design is not a block"
  }
  if {$pins != [dict size $lef_pins]} {
    fail "$views/$design.lef: OpenROAD reads $pins pins, the text holds [dict size $lef_pins]"
  }
  if {[llength $open]} {
    fail "views_top leaves [llength $open] pins of u_slice open, first [lindex $open 0]"
  }
  puts [format "check_views: views_top links u_slice to %s (%.3f x %.3f um, %d pins)" \
          $design [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $pins]

  # Timing at the top's ports, in the models' ps
  create_clock -name clk -period $period [get_ports clk]
  set_input_delay  0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set output [string trim [utl::teeStringEnd]]
  if {$output ne ""} {
    fail "views_top check_setup is not clean"
  }

  set_propagated_clock [all_clocks]
  proc arrival {corner} {
    set path [find_timing_paths -to [get_ports dec_valid] -path_delay max -corner $corner]
    if {$path eq ""} {
      return ""
    }
    return [get_property [lindex [get_property $path points] end] arrival]
  }

  set previous ""
  foreach corner $corners {
    set output_arrival [arrival $corner]
    if {$output_arrival eq ""} {
      fail "views_top: no path from clk to dec_valid at [string toupper $corner]"
      continue
    }

    # A model written with several corners loaded would repeat the slow
    # clock-to-output at the faster corners.
    if {$previous ne "" && $output_arrival >= [lindex $previous 1]} {
      fail [format "views_top: clk to dec_valid at %s is not below %s (%.1f against %.1f ps)" \
              [string toupper $corner] [string toupper [lindex $previous 0]] $output_arrival [lindex $previous 1]]
    }
    set previous [list $corner $output_arrival]

    set ends [find_timing_paths -to [get_pins u_slice/*] -path_delay max -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1]
    set checked [llength $ends]
    if {$checked != [dict get $models $corner]} {
      fail "views_top: [string toupper $corner] times $checked inputs of u_slice, the model has [dict get $models $corner] setup arcs"
    }
    set hold [find_timing_paths -to [get_pins u_slice/*] -path_delay min -corner $corner]
    puts [format "check_views: views_top at %s, clk to dec_valid %.1f ps, %d inputs timed, hold requirement up to %.1f ps" \
            [string toupper $corner] $output_arrival $checked [expr {-[get_property $hold slack]}]]
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures} {
  puts "check_views: $failures failures in $views"
  exit 1
}
puts "check_views: [llength $names] views in $views, every one present, read back and alike"
