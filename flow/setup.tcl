# ---------------------------------------------------------------------------
# setup.tcl : shared queries and floorplan geometry
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Units and grid
# ---------------------------------------------------------------------------
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc site_size {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site [$row getSite]
  return [list [$site getWidth] [$site getHeight]]
}

# Snap a coordinate (dbu) onto the site grid of the core, up or down.
proc snap {value origin pitch direction} {
  set steps [expr {double($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
  return [expr {$origin + int($steps) * $pitch}]
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# ---------------------------------------------------------------------------
# Bank rows and tree macros
# ---------------------------------------------------------------------------
# Bank rows start 22 um from the west edge of the die. Copy A faces copy A across
# one channel of 12 um, copy B faces copy B across the other, and A1 and B0
# stand back to back, 2 um apart. Each entry gives the gap ahead of a bank.
set ::bank_row_start_um 22.0
set ::tree_keepout_um    8.0
set ::macro_halo_um      2.0

# Macro origins step by 2.16 um in y (eight rows, 45 M4 tracks), so that the
# M4 pins of every macro sit on tracks. The core height is a multiple of it.
set ::macro_pitch_y_um   2.16

set ::bank_row {
  a0 MY  0.0
  a1 R0 12.0
  b0 MY  2.0
  b1 R0 12.0
}

# Lower-left corners (dbu) and orientation of every macro, keyed by
# instance name, derived from the core outline alone.
proc macro_plan {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  lassign [site_size] site_width row_height
  set plan {}

  foreach lane {0 1} {
    set right [expr {[[$block getDieArea] xMin] + [dbu $::bank_row_start_um]}]
    foreach {bank orient gap} $::bank_row {
      set inst   [find_macro fakeram7_128x64 "u_lane${lane}.u_bank_${bank}.u_macro"]
      set master [$inst getMaster]
      set x      [snap [expr {$right + [dbu $gap]}] [$core xMin] $site_width up]
      set y      [expr {$lane == 0 ? [$core yMax] - [$master getHeight] : [$core yMin]}]
      set right  [expr {$x + [$master getWidth]}]
      dict set plan [$inst getName] [list $x $y $orient]
    }
  }

  foreach {row corner} {hi north lo south} {
    set inst   [find_macro fakeram7_64x256 "u_bdt.u_row_${row}.u_macro"]
    set master [$inst getMaster]
    set x      [snap [expr {[$core xMax] - [$master getWidth]}] [$core xMin] $site_width down]
    if {$corner eq "north"} {
      set y [snap [expr {[$core yMax] - [$master getHeight]}] [$core yMin] [dbu $::macro_pitch_y_um] down]
    } else {
      set y [$core yMin]
    }
    dict set plan [$inst getName] [list $x $y R0]
  }
  return $plan
}
