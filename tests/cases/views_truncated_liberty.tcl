# ---------------------------------------------------------------------------
# views_truncated_liberty.tcl : SS model cut in half
# ---------------------------------------------------------------------------
# expect: btag_slice_ss.lib does not parse

set file $::env(VIEWS)/btag_slice_ss.lib
set channel [open $file rb]
set text [read $channel]
close $channel

# The copy links to the views, so the link goes before the file is written
file delete $file
set channel [open $file wb]
puts -nonewline $channel [string range $text 0 [expr {[string length $text] / 2}]]
close $channel
