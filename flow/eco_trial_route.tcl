# ---------------------------------------------------------------------------
# eco_trial_route.tcl : route the changed nets, every other net held
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_trial_wires.tcl]

set trial_dir $::env(ECO_TRIAL_DIR)

# The global router takes a net for a clock, and gives it the clock
# layers, only where the timer sees one: the slow corner and the SDC are
# read for that alone.
foreach file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}

# The session starts from the DEF: with the held nets made special on the
# database read by read_db, the router crashes.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $trial_dir/patched.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]

set changed [dict create]
foreach name [eco_trial_read_list $trial_dir/changed_nets.txt] {
  dict set changed $name 1
}

# Held nets that an earlier round's markers named are routed again too
set released 0
if {[file exists $trial_dir/released_nets.txt]} {
  foreach name [eco_trial_read_list $trial_dir/released_nets.txt] {
    if {![dict exists $changed $name]} {
      dict set changed $name 1
      incr released
    }
  }
}
eco_trial_log "$released held nets released"

# ---------------------------------------------------------------------------
# Changed nets lose their wires
# ---------------------------------------------------------------------------
set cleared 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_trial_fail "changed net $name is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
eco_trial_log "[dict size $changed] changed nets, $cleared wires removed"

# ---------------------------------------------------------------------------
# Held nets become special
# ---------------------------------------------------------------------------
# Each segment, patch and via of a held net becomes a special box of
# exactly its shape, and the net is marked special, so that neither the
# global nor the detailed router routes it again. The router's own FIXED
# wire type and dont_touch do not hold a net.
set file [open $trial_dir/held_wires.txt w]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [eco_trial_shapes $wire]
    puts $file [list [$net getName] {*}[eco_trial_signature $shapes]]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "V"} {
        lassign $shape kind name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        set box [odb::dbSBox_create $swire $via $x $y NONE]
      } else {
        lassign $shape kind name x1 y1 x2 y2
        if {$x2 - $x1 >= $y2 - $y1} {
          set direction $::odb::dbSBox_HORIZONTAL
          set width [expr {$y2 - $y1}]
        } else {
          set direction $::odb::dbSBox_VERTICAL
          set width [expr {$x2 - $x1}]
        }
        # A box with a direction and an odd width is refused without a
        # message (it returns NULL): such patches go in without a direction.
        if {$width % 2} {
          set direction $::odb::dbSBox_UNDEFINED
          set width 0
        }
        set box [odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE $direction $width]
      }
      if {$box eq "NULL"} {
        eco_trial_fail "[$net getName]: no special box for $shape"
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
close $file
eco_trial_log "$held held nets made special with $boxes boxes"

# ---------------------------------------------------------------------------
# Global route of the changed nets
# ---------------------------------------------------------------------------
# The flow's layers and adjustment (grt_pre.tcl)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $trial_dir/route_congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set arguments [list -output_drc $trial_dir/route_drc.rpt -output_maze $trial_dir/route_maze.log -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend arguments $flag $::env($name)
  }
}
detailed_route {*}$arguments

# ---------------------------------------------------------------------------
# Checks in the scratch session
# ---------------------------------------------------------------------------
set unrouted 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set before [eco_trial_read_signatures $trial_dir/held_wires.txt]
set differ 0
dict for {name signature} $before {
  if {[eco_trial_signature [eco_trial_special_shapes [$block findNet $name]]] ne $signature} {
    incr differ
  }
}
eco_trial_log "$unrouted changed nets unrouted; [dict size $before] held nets, $differ with changed boxes"
if {$unrouted || $differ} {
  eco_trial_fail "$unrouted changed nets unrouted, $differ held nets changed"
}
write_def $trial_dir/routed_scratch.def

# ---------------------------------------------------------------------------
# Splice the changed nets into the patched DEF
# ---------------------------------------------------------------------------
# The patched DEF keeps its own text for every held net. Each changed
# net's entry in NETS is replaced by the router's, and vias that the
# router generated join the VIAS section.
proc eco_trial_def_sections {file_name} {
  set file [open $file_name]
  set vias [dict create]
  set nets [dict create]
  set section ""
  set entry {}
  set name ""
  while {[gets $file line] >= 0} {
    if {[regexp {^(VIAS|NETS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (VIAS|NETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> token]} {
      set name $token
      set entry {}
    }
    lappend entry $line
    if {[string match "*;" [string trimright $line]]} {
      dict set [string tolower $section] $name [join $entry "\n"]
    }
  }
  close $file
  return [list $vias $nets]
}

lassign [eco_trial_def_sections $trial_dir/routed_scratch.def] routed_vias routed_nets
dict for {name flag} $changed {
  if {![dict exists $routed_nets $name]} {
    eco_trial_fail "changed net $name has no entry in the routed DEF"
  }
}

set input  [open $trial_dir/patched.def]
set output [open $trial_dir/spliced.def w]
set section ""
set skipping 0
set replaced 0
set known [dict create]
while {[gets $input line] >= 0} {
  if {[regexp {^VIAS (\d+)} $line -> count]} {
    set section VIAS
    set via_lines {}
    continue
  }
  if {$section eq "VIAS"} {
    if {[regexp {^END VIAS} $line]} {
      set added 0
      dict for {name text} $routed_vias {
        if {![dict exists $known $name]} {
          lappend via_lines $text
          incr added
        }
      }
      puts $output "VIAS [expr {$count + $added}] ;"
      puts $output [join $via_lines "\n"]
      puts $output $line
      eco_trial_log "$added router vias added to VIAS"
      set section ""
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      dict set known $name 1
    }
    lappend via_lines $line
    continue
  }
  if {[regexp {^NETS } $line]} {
    set section NETS
  } elseif {[regexp {^END NETS} $line]} {
    set section ""
  } elseif {$section eq "NETS" && [regexp {^\s*- (\S+)} $line -> name]} {
    set skipping [dict exists $changed $name]
    if {$skipping} {
      puts $output [dict get $routed_nets $name]
      incr replaced
    }
  }
  if {!$skipping} {
    puts $output $line
  }
  if {$skipping && [string match "*;" [string trimright $line]]} {
    set skipping 0
  }
}
close $input
close $output
if {$replaced != [dict size $changed]} {
  eco_trial_fail "$replaced of [dict size $changed] changed nets spliced"
}
eco_trial_log "$replaced changed nets spliced into $trial_dir/spliced.def"
