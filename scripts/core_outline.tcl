# ---------------------------------------------------------------------------
# core_outline.tcl : core size for 56% utilization at 1.6:1
# ---------------------------------------------------------------------------

foreach name {SYNTH_ODB OUTLINE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "core_outline: $name is not set"
  }
}
read_db $::env(SYNTH_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set unit  [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Targets and grid
# ---------------------------------------------------------------------------
set utilization 0.56
set aspect      1.6

# Rows of 0.27 um and sites of 0.054 um. The height steps by 2.16 um (eight
# rows, 45 M4 tracks), so that macros flush with the north edge keep their
# pins on tracks.
set tap        [$db findMaster TAPCELL_ASAP7_75t_L]
set site_width [expr {double([[$tap getSite] getWidth]) / $unit}]
set row_height [expr {double([[$tap getSite] getHeight]) / $unit}]
set height_step 2.16

# The core sits inside the die by 2.16 um in y, which keeps rows, M2 tracks
# and macro pins on their grids, and by 3.456 um in x, which keeps the die
# at 1.6:1 as well. The edge rails then lie inside the die.
set margin_x 3.456
set margin_y 2.16

# Tap cells stand 25 um apart on alternate rows, so one per 50 um of row,
# and an end cap closes both ends of every row segment. Rows are cut 2 um
# around each macro, which adds about one segment per macro row.
set tap_area    [expr {double([$tap getWidth]) * [$tap getHeight] / $unit / $unit}]
set tap_pitch   25.0
set macro_halo  2.0

# ---------------------------------------------------------------------------
# Cell and macro area of the scan netlist
# ---------------------------------------------------------------------------
# Each DFFHQN is counted as the SDFH that replaces it at the floorplan.
set cell_area  0.0
set macro_area 0.0
set macro_rows 0
set registers  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_} [$master getName] -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    incr registers
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_rows [expr {int(ceil(([$master getHeight] / double($unit) + 2 * $macro_halo) / $row_height))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$registers == 0 || $macro_area == 0.0} {
  error "core_outline: netlist has $registers registers and $macro_area um2 of macros"
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The tap count depends on the outline, so the area is found by iteration.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 20} {incr pass} {
  set height   [expr {sqrt($core_area / $aspect)}]
  set width    [expr {$aspect * $height}]
  set rows     [expr {$height / $row_height}]
  set taps     [expr {($core_area - $macro_area) / ($row_height * 2 * $tap_pitch) + 2 * $rows + $macro_rows}]
  set total    [expr {$cell_area + $macro_area + $taps * $tap_area}]
  set core_area [expr {$total / $utilization}]
}

# Rounding the height to its step moves it by up to 0.84%. The width then
# takes back half of that, so the aspect ratio and the utilization each
# move by under 0.84% of their value.
set ideal  [expr {sqrt($core_area / $aspect)}]
set height [expr {round($ideal / $height_step) * $height_step}]
set width  [expr {$aspect * $height * (1.0 - ($height / $ideal - 1.0))}]
set width  [expr {round($width / $site_width) * $site_width}]
set result [expr {100.0 * $total / ($width * $height)}]

set out [open $::env(OUTLINE) w]
puts $out "# Written by scripts/core_outline.tcl from [file tail $::env(SYNTH_ODB)]"
puts $out [format "# cells %.1f um2 (%d scan registers), macros %.1f um2, taps about %.0f" \
  $cell_area $registers $macro_area $taps]
puts $out [format "# core %.3f x %.3f um (%.3f:1), utilization %.2f%%" $width $height [expr {$width / $height}] $result]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
close $out

puts [format "core_outline: %.3f x %.3f um (%.3f:1), %.2f%% of %.0f um2" \
  $width $height [expr {$width / $height}] $result [expr {$width * $height}]]
