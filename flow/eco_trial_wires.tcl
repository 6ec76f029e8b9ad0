# ---------------------------------------------------------------------------
# eco_trial_wires.tcl : wire shapes and signatures of routed nets
# ---------------------------------------------------------------------------

set eco_trial_path_itr   [odb::new_dbWirePathItr]
set eco_trial_path       [odb::new_dbWirePath]
set eco_trial_path_shape [odb::new_dbWirePathShape]
set eco_trial_decoder    [odb::new_dbWireDecoder]

proc eco_trial_log {text} {
  puts "eco_trial: $text"
}

proc eco_trial_fail {text} {
  puts "eco_trial: FAIL $text"
  exit 1
}

# Shapes of one wire: {L layer x1 y1 x2 y2} and {V via x y}
# The path iterator gives segments with their end extensions and vias, but
# skips the router's patch rectangles. Those are read from the raw entries
# (opcode 14, four offsets) and placed at the point that the decoder
# reached before each of them.
proc eco_trial_shapes {wire} {
  set shapes {}
  set itr   $::eco_trial_path_itr
  set path  $::eco_trial_path
  set piece $::eco_trial_path_shape
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list V [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list L [[$shape getTechLayer] getName] \
                          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set offsets {}
  set size [$wire length]
  for {set index 0} {$index < $size} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                         [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  if {![llength $offsets]} {
    return $shapes
  }

  set decoder $::eco_trial_decoder
  $decoder begin $wire
  set layer ""
  set x 0
  set y 0
  set found 0
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 - 1 { set layer [[$decoder getLayer] getName] }
      4     { lassign [$decoder getPoint] x y }
      5     { lassign [$decoder getPoint_ext] x y }
      6     { set layer [[[$decoder getVia] getTopLayer] getName] }
      7     { set layer [[[$decoder getTechVia] getTopLayer] getName] }
      8 {
        lassign [lindex $offsets $found] dx1 dy1 dx2 dy2
        lappend shapes [list L $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                          [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
        incr found
      }
      12    { break }
    }
  }
  if {$found != [llength $offsets]} {
    eco_trial_fail "[[$wire getNet] getName]: $found patch rectangles decoded, [llength $offsets] in the wire"
  }
  return $shapes
}

# Rectangles of shapes in the form above, each {layer x1 y1 x2 y2}: wires
# and patches as they are, vias as their pads and cuts; with a layer name,
# only those on that layer
proc eco_trial_rects {shapes {layer ""}} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set rects {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "L"} {
      if {$layer eq "" || [lindex $shape 1] eq $layer} {
        lappend rects [lrange $shape 1 end]
      }
      continue
    }
    lassign $shape kind name x y
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
      set via [$block findVia $name]
    }
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {$box_layer ne "NULL" && ($layer eq "" || [$box_layer getName] eq $layer)} {
        lappend rects [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $rects
}

# Rectangles of a routed net on one layer, each {x1 y1 x2 y2}
proc eco_trial_net_rects {net layer} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set rects {}
  foreach rect [eco_trial_rects [eco_trial_shapes [$net getWire]] $layer] {
    lappend rects [lrange $rect 1 end]
  }
  return $rects
}

# Shapes of a special net, in the same form
proc eco_trial_special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list V [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list L [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Count and checksum of a shape list, independent of its order
proc eco_trial_signature {shapes} {
  return [list [llength $shapes] [zlib crc32 [join [lsort $shapes] "\n"]]]
}

# Signature of every routed signal net of a block, one line a net
proc eco_trial_write_signatures {block file_name} {
  set file [open $file_name w]
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    puts $file [list [$net getName] {*}[eco_trial_signature [eco_trial_shapes [$net getWire]]]]
    incr nets
  }
  close $file
  return $nets
}

proc eco_trial_read_signatures {file_name} {
  if {![file exists $file_name]} {
    eco_trial_fail "no wire signatures $file_name"
  }
  set file [open $file_name]
  set signatures [dict create]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      dict set signatures [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $file
  return $signatures
}

proc eco_trial_read_list {file_name} {
  if {![file exists $file_name]} {
    eco_trial_fail "no list $file_name"
  }
  set file [open $file_name]
  set names {}
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $file
  return $names
}
