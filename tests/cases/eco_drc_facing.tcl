# eco_drc_facing.tcl : corner pairs for the tile-edge filter of
# flow/eco_drc.tcl (eco_drc_facing), run by scripts/route_spots_selftest.sh
#
# Each case gives the convex corners of two nets, {x y sx sy} in database
# units with (sx, sy) the outward direction, and the answer that the filter
# must give: 1 where the corners face each other (a corner spacing that
# the rounds keep), 0 where it leaves the marker out. The level case has
# the form of the M3 corner spacing between net21640 and net22164 on run
# clean3_hold (y extents meeting at 108173, 18 nm apart in x).

source [file join [file dirname [file normalize [info script]]] .. .. flow eco_drc.tcl]

set cases {
  level       {{79812 108173 -1 1}}  {{79794 108173 1 -1}}  1
  diagonal    {{100 100 1 1}}        {{110 112 -1 -1}}      1
  overlapping {{100 100 1 1}}        {{110 99 -1 -1}}       0
  same_way    {{100 100 1 1}}        {{110 112 1 1}}        0
  same_point  {{100 100 1 1}}        {{100 100 -1 -1}}      0
}
set failed 0
set count 0
foreach {name firsts seconds expect} $cases {
  incr count
  set got [eco_drc_facing $firsts $seconds]
  if {$got != $expect} {
    puts "eco_drc_facing: $name gave $got, expected $expect"
    incr failed
  }
}
puts "eco_drc_facing: $count cases, $failed failed"
exit [expr {$failed ? 1 : 0}]
