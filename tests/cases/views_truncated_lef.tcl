# ---------------------------------------------------------------------------
# views_truncated_lef.tcl : abstract cut inside its obstructions
# ---------------------------------------------------------------------------
# expect: btag_slice.lef does not read

set file $::env(VIEWS)/btag_slice.lef
set channel [open $file rb]
set text [read $channel]
close $channel

# Every pin stays in the text, so only OpenROAD's reader sees the damage
set start [string first "\n  OBS" $text]
if {$start < 0} {
  error "views_truncated_lef: the abstract has no OBS"
}
set cut [expr {($start + [string length $text]) / 2}]

file delete $file
set channel [open $file wb]
puts -nonewline $channel [string range $text 0 $cut]
close $channel
